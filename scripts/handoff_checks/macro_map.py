#!/usr/bin/env python3
# ==============================================================================
# macro_map.py    Macro map against the layout and the RTL sizes
# ==============================================================================

import argparse
import ast
import re
import sys

TITLE = "MACRO_MAP"
MASTER = "fakeram_256x64"
MACRO_ROWS = 256
EXPECTED = {"payload_column": (8, 16), "window_bank": (2, 4)}
TOLERANCE_UM = 0.001

# DEF orientations as the router's database names them
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

MACRO_HEADER = ["array", "index", "bits", "rows", "orient", "x_um", "y_um", "instance"]
QUEUE_HEADER = ["window_queue", "queue", "rows", "slots"]
SIZE_KEYS = ["master", "macro_rows", "queues", "window_depth", "window_bank", "window_row",
             "payload_slots", "payload_column", "payload_row"]


class CannotRun(Exception):
    pass


report_file = None
misses = []


def line(text):
    print(text)
    if report_file:
        report_file.write(text + "\n")


def miss(text):
    misses.append(text)
    line(f"MISS  {text}")


def figure(key, value):
    line(f"{key:<32} {value}")


# ------------------------------------------------------------------------------
# RTL sizes
# ------------------------------------------------------------------------------

def clog2(value):
    bits = 0
    while (1 << bits) < value:
        bits += 1
    return bits


def package_sizes(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"no RTL package {path}: {error}")
    expressions = dict(re.findall(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text, re.M))
    values = {}

    def evaluate(name, depth=0):
        if name in values:
            return values[name]
        if name not in expressions or depth > 20:
            raise CannotRun(f"no integer localparam {name} in {path}")
        source = re.sub(r"\$clog2\s*\(", "clog2(", expressions[name].strip())
        try:
            tree = ast.parse(source, mode="eval")
        except SyntaxError:
            raise CannotRun(f"{name} = {expressions[name].strip()} in {path} is no integer expression")

        def walk(node):
            if isinstance(node, ast.Expression):
                return walk(node.body)
            if isinstance(node, ast.Constant) and isinstance(node.value, int):
                return node.value
            if isinstance(node, ast.Name):
                return evaluate(node.id, depth + 1)
            if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
                return -walk(node.operand)
            if isinstance(node, ast.Call) and getattr(node.func, "id", "") == "clog2" and len(node.args) == 1:
                return clog2(walk(node.args[0]))
            if isinstance(node, ast.BinOp):
                left, right = walk(node.left), walk(node.right)
                operations = {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                              ast.Mult: lambda: left * right, ast.Div: lambda: left // right,
                              ast.Mod: lambda: left % right, ast.LShift: lambda: left << right,
                              ast.RShift: lambda: left >> right}
                if type(node.op) in operations:
                    return operations[type(node.op)]()
            raise CannotRun(f"{name} = {expressions[name].strip()} in {path}: unparsed term {ast.dump(node)}")

        values[name] = walk(tree)
        return values[name]

    return {name: evaluate(name) for name in ("QUEUES", "WINDOW_DEPTH", "COLUMNS", "SLOTS")}


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

def read_map(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no macro map {path}: {error}")
    sizes, macros, queues = {}, [], []
    table = None
    for number, text in enumerate(lines, 1):
        fields = text.split()
        if not fields or text.startswith("#"):
            continue
        if fields == MACRO_HEADER:
            table = macros
        elif fields == QUEUE_HEADER:
            table = queues
        elif table is None and fields[0] in SIZE_KEYS and len(fields) >= 2:
            sizes[fields[0]] = " ".join(fields[1:])
        elif table is macros and len(fields) == len(MACRO_HEADER) and fields[0] in EXPECTED:
            macros.append((number, dict(zip(MACRO_HEADER, fields))))
        elif table is queues and len(fields) == len(QUEUE_HEADER) and fields[0] == "window_queue":
            queues.append((number, dict(zip(QUEUE_HEADER, fields))))
        else:
            raise CannotRun(f"{path} line {number} is not understood: {text.strip()}")
    missing = [key for key in SIZE_KEYS if key not in sizes]
    if missing:
        raise CannotRun(f"{path} gives no {', '.join(missing)}")
    if not macros:
        raise CannotRun(f"{path} has no macro table")
    return sizes, macros, queues


def number(text, what):
    try:
        return int(text)
    except ValueError:
        raise CannotRun(f"{what} {text} is no whole number")


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Macros and window head registers of the DEF's COMPONENTS, one statement each
def read_layout(path):
    try:
        file = open(path)
    except OSError as error:
        raise CannotRun(f"no layout {path}: {error}")
    units, declared, seen = None, None, 0
    macros, heads = {}, {}
    statement = ""
    with file:
        for text in file:
            if declared is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", text)
                if found:
                    declared = int(found.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", text):
                break
            statement += " " + text.strip()
            if not statement.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            if not found:
                raise CannotRun(f"{path}: unparsed component statement {statement.strip()[:120]}")
            statement = ""
            seen += 1
            name = found.group(1).replace("\\", "")
            master = found.group(2)
            if master.startswith("fakeram"):
                place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", found.group(3))
                if not place or place.group(3) not in ORIENTS:
                    raise CannotRun(f"{path}: macro {name} has no placement that can be read")
                macros[name] = (master, int(place.group(1)), int(place.group(2)), ORIENTS[place.group(3)])
            head = re.match(r"u_window\.head\[(\d+)\]\[(\d+)\]", name)
            if head:
                heads.setdefault(int(head.group(1)), set()).add(int(head.group(2)))
        else:
            raise CannotRun(f"{path} ends inside or before its COMPONENTS")
    if units is None or declared is None:
        raise CannotRun(f"{path} gives no UNITS or COMPONENTS")
    if seen != declared:
        raise CannotRun(f"{path} declares {declared} components and holds {seen}")
    return units, macros, heads


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(arguments):
    sizes = package_sizes(arguments.package)
    queues, depth = sizes["QUEUES"], sizes["WINDOW_DEPTH"]
    columns, slots = sizes["COLUMNS"], sizes["SLOTS"]
    figure("rtl_queues", queues)
    figure("rtl_window_depth", depth)

    header, macros, queue_rows = read_map(arguments.map)
    units, layout_macros, heads = read_layout(arguments.layout)
    figure("map_macros", len(macros))
    figure("layout_macros", len(layout_macros))

    # Sizes of the map against the RTL, and the RTL against the layout
    queue_rows_each = depth // 2
    window_rows = queues * queue_rows_each
    expected = {"master": MASTER, "macro_rows": str(MACRO_ROWS), "queues": str(queues),
                "window_depth": str(depth), "window_bank": "slot[0]",
                "window_row": f"queue * {queue_rows_each} + slot[{clog2(depth) - 1}:1]" if depth > 2 else "queue",
                "payload_slots": str(slots), "payload_column": f"slot[{clog2(columns) - 1}:0]",
                "payload_row": f"slot[{clog2(slots) - 1}:{clog2(columns)}]"}
    for key, value in expected.items():
        if header[key] != value:
            miss(f"the map gives {key} {header[key]}, the RTL {value}")
    if window_rows > MACRO_ROWS:
        miss(f"the window store needs {window_rows} rows, over {MACRO_ROWS}")

    if not heads:
        raise CannotRun("the layout has no u_window.head registers to confirm the queue count and window depth")
    head_bits = {len(bits) for bits in heads.values()}
    figure("layout_window_head", f"{len(heads)} queues of {'/'.join(str(bits) for bits in sorted(head_bits))} bits")
    if len(heads) != queues or head_bits != {clog2(depth)}:
        miss(f"the layout's window heads ({len(heads)} queues, {sorted(head_bits)} bits) do not fit "
             f"QUEUES = {queues} and WINDOW_DEPTH = {depth}")

    # Macros
    counts = {array: 0 for array in EXPECTED}
    seen = set()
    microns = float(units)
    for line_number, macro in macros:
        array, name = macro["array"], macro["instance"]
        counts[array] += 1
        index = number(macro["index"], f"line {line_number}: index")
        half = {"63:0": "low", "127:64": "high"}.get(macro["bits"])
        unit = "g_column" if array == "payload_column" else "g_bank"
        block = "u_pbuf" if array == "payload_column" else "u_window"
        if half is None:
            miss(f"{name}: bits {macro['bits']}, neither 63:0 nor 127:64")
            continue
        if index >= EXPECTED[array][0]:
            miss(f"{name}: {array} {index} of only {EXPECTED[array][0]}")
        if name != f"{block}.{unit}[{index}].u_sram_{half}.u_macro":
            miss(f"{name} does not hold {array} {index}, bits {macro['bits']}")
        if name in seen:
            miss(f"{name} is listed twice")
        seen.add(name)

        rows = f"0-{slots // columns - 1}" if array == "payload_column" else f"0-{window_rows - 1}"
        if macro["rows"] != rows:
            miss(f"{name}: rows {macro['rows']}, the RTL fills {rows}")

        if name not in layout_macros:
            miss(f"{name} is no macro of the layout")
            continue
        master, x, y, orient = layout_macros[name]
        if master != MASTER:
            miss(f"{name} is a {master} in the layout")
        try:
            map_x, map_y = float(macro["x_um"]), float(macro["y_um"])
        except ValueError:
            raise CannotRun(f"line {line_number}: unparsed place {macro['x_um']} {macro['y_um']}")
        if abs(map_x - x / microns) > TOLERANCE_UM or abs(map_y - y / microns) > TOLERANCE_UM:
            miss(f"{name} is at ({map_x:.3f}, {map_y:.3f}) in the map, ({x / microns:.3f}, {y / microns:.3f}) in the layout")
        if macro["orient"] != orient:
            miss(f"{name} is turned {macro['orient']} in the map, {orient} in the layout")

    for name in sorted(set(layout_macros) - seen):
        miss(f"macro {name} of the layout is not in the map")
    for array, (units_expected, macros_expected) in EXPECTED.items():
        figure(f"map_{array}_macros", counts[array])
        if counts[array] != macros_expected:
            miss(f"the map lists {counts[array]} {array} macros, not {macros_expected}")
    if len(macros) != sum(total for _, total in EXPECTED.values()):
        miss(f"the map lists {len(macros)} macros, not {sum(total for _, total in EXPECTED.values())}")

    # Rows of each queue in the window store
    listed = {}
    for line_number, row in queue_rows:
        listed[number(row["queue"], f"line {line_number}: queue")] = (row["rows"], row["slots"])
    for queue in range(queues):
        first = queue * queue_rows_each
        wanted = (f"{first}-{first + queue_rows_each - 1}", f"0-{depth - 1}")
        if listed.get(queue) != wanted:
            miss(f"queue {queue}: the map gives rows and slots {listed.get(queue)}, the RTL {wanted}")
    for queue in sorted(set(listed) - set(range(queues))):
        miss(f"the map lists window rows of queue {queue}, of only {queues}")

    if misses:
        line(f"{TITLE} CHECK FAILED: {len(misses)} misses, the first: {misses[0]}")
        return 1
    line(f"{TITLE} CHECK PASSED: {len(macros)} macros, 16 payload and 4 window, placed as listed; "
         f"window rows of {queues} queues at depth {depth}")
    return 0


def main():
    global report_file
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report_file = open(arguments.report, "w")
    try:
        status = check(arguments)
    except CannotRun as error:
        line(f"{TITLE} CHECK CANNOT RUN: {error}")
        status = 2
    report_file.close()
    return status


if __name__ == "__main__":
    sys.exit(main())
