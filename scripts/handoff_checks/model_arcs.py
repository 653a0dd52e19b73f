#!/usr/bin/env python3
# ==============================================================================
# model_arcs.py    Timing model arcs against the block's own port timing
# ==============================================================================

import argparse
import bisect
import re
import sys

TITLE = "MODEL_TIMING"

FIGURE_COLUMNS = ["corner", "interface", "port", "dir", "clock", "kind", "edge", "value_ps",
                  "clock_slew", "data_slew", "load_ff"]

# Kind of block figure: timing type of the model's arc, and whether the arc is
# the early one, which the model marks with an sdf_cond
ARCS = {"setup": ("setup_rising", False), "hold": ("hold_rising", False),
        "late": ("rising_edge", False), "early": ("rising_edge", True)}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall",
          ("early", "rise"): "cell_rise", ("early", "fall"): "cell_fall"}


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


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments, line_number):
        self.kind, self.arguments, self.line = kind, arguments, line_number
        self.attributes, self.groups = {}, []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!\'$]+?)(?=[\s(){};,:]|$)|([(){};,:]))',
                   re.S)


def tokens(text, path):
    text = text.replace("\\\n", " ")
    position, line_number = 0, 1
    while True:
        found = TOKEN.match(text, position)
        if not found:
            rest = text[position:].strip()
            if rest:
                raise CannotRun(f"{path} line {line_number}: unparsed text {rest[:40]!r}")
            return
        line_number += text.count("\n", position, found.end())
        position = found.end()
        comment, string, word, mark = found.groups()
        if comment is not None:
            continue
        if string is not None:
            yield "string", string[1:-1], line_number
        elif word is not None:
            yield "word", word, line_number
        elif mark is not None:
            yield "mark", mark, line_number
        else:
            return


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"no timing model {path}: {error}")
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise CannotRun(f"{path} ends inside a group")
        token = stream[index]
        if expected is not None and token[1] != expected:
            raise CannotRun(f"{path} line {token[2]}: {expected!r} expected, {token[1]!r} found")
        index += 1
        return token

    def statement(parent):
        kind, name, number = take()
        if kind != "word":
            raise CannotRun(f"{path} line {number}: a name expected, {name!r} found")
        mark = take()
        if mark[1] == ":":
            value = take()
            if value[0] == "mark":
                raise CannotRun(f"{path} line {value[2]}: a value expected after {name}")
            take(";")
            parent.attributes.setdefault(name, []).append(value[1])
            return
        if mark[1] != "(":
            raise CannotRun(f"{path} line {mark[2]}: ':' or '(' expected after {name}")
        arguments = []
        while True:
            token = take()
            if token[1] == ")":
                break
            if token[1] == ",":
                continue
            if token[0] == "mark":
                raise CannotRun(f"{path} line {token[2]}: unparsed argument {token[1]!r} of {name}")
            arguments.append(token[1])
        following = take()
        if following[1] == ";":
            parent.attributes.setdefault(name, []).append(arguments)
        elif following[1] == "{":
            group = Group(name, arguments, number)
            while index < len(stream) and stream[index][:2] != ("mark", "}"):
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            raise CannotRun(f"{path} line {following[2]}: ';' or '{{' expected after {name}(...)")

    root = Group("file", [], 0)
    while index < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise CannotRun(f"{where}: unparsed numbers {text[:40]!r}")


class Table:
    def __init__(self, group, templates, where):
        template = group.name()
        self.variables, self.axes = [], []
        if template != "scalar":
            if template not in templates:
                raise CannotRun(f"{where}: no template {template}")
            base = templates[template]
            for axis in ("1", "2", "3"):
                variable = base.attributes.get(f"variable_{axis}")
                if not variable:
                    break
                values = group.attributes.get(f"index_{axis}") or base.attributes.get(f"index_{axis}")
                if not values:
                    raise CannotRun(f"{where}: template {template} has no index_{axis}")
                self.variables.append(variable[0])
                self.axes.append(numbers(values[0][0], where))
        rows = group.attributes.get("values")
        if not rows:
            raise CannotRun(f"{where}: no values")
        self.values = [numbers(row, where) for row in rows[0]]
        shape = [len(axis) for axis in self.axes]
        if len(shape) > 2:
            raise CannotRun(f"{where}: tables of {len(shape)} axes are not read")
        if len(shape) == 0 and [len(row) for row in self.values] != [1]:
            raise CannotRun(f"{where}: a scalar table holds {self.values}")
        if len(shape) == 1 and (len(self.values) != 1 or len(self.values[0]) != shape[0]):
            raise CannotRun(f"{where}: values do not fit index_1")
        if len(shape) == 2 and (len(self.values) != shape[0] or {len(row) for row in self.values} != {shape[1]}):
            raise CannotRun(f"{where}: values do not fit index_1 and index_2")

    def at(self, point):
        def segment(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            right = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
            left = right - 1
            return left, right, (value - axis[left]) / (axis[right] - axis[left])

        if not self.axes:
            return self.values[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise CannotRun(f"no value for table variable {variable}")
            coordinates.append(point[variable])
        if len(self.axes) == 1:
            left, right, share = segment(self.axes[0], coordinates[0])
            row = self.values[0]
            return row[left] + share * (row[right] - row[left])
        left, right, share = segment(self.axes[0], coordinates[0])
        low, high, part = segment(self.axes[1], coordinates[1])

        def across(row):
            return row[low] + part * (row[high] - row[low])

        return across(self.values[left]) + share * (across(self.values[right]) - across(self.values[left]))


class Model:
    def __init__(self, path, corner):
        library = parse_liberty(path)
        self.name = library.name()
        time_unit = library.attributes.get("time_unit", [""])[0]
        load_unit = library.attributes.get("capacitive_load_unit", [[]])[0]
        if time_unit != "1ps":
            raise CannotRun(f"{path}: time unit {time_unit!r}, not 1ps")
        if load_unit != ["1", "fF"] and load_unit != ["1", "ff"]:
            raise CannotRun(f"{path}: load unit {load_unit}, not 1 fF")
        self.templates = {group.name(): group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise CannotRun(f"{path} holds {len(cells)} cells, not one")
        self.cell = cells[0].name()
        self.pins = {}

        def collect(group):
            for child in group.groups:
                if child.kind == "pin":
                    self.pins[child.name()] = child
                elif child.kind == "bus":
                    collect(child)

        collect(cells[0])
        self.path = path

    def arcs(self, pin, clock, kind):
        timing_type, early = ARCS[kind]
        found = []
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin", [None])[0] != clock:
                continue
            if timing.attributes.get("timing_type", [None])[0] != timing_type:
                continue
            if ("sdf_cond" in timing.attributes) != early:
                continue
            found.append(timing)
        return found


# ------------------------------------------------------------------------------
# Block figures
# ------------------------------------------------------------------------------

def read_figures(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no block figures {path}: {error}")
    if not lines or lines[0].split() != FIGURE_COLUMNS:
        raise CannotRun(f"{path} does not begin with the figure columns")
    figures = []
    for number, text in enumerate(lines[1:], 2):
        fields = text.split()
        if not fields:
            continue
        if len(fields) != len(FIGURE_COLUMNS):
            raise CannotRun(f"{path} line {number} is not understood: {text}")
        row = dict(zip(FIGURE_COLUMNS, fields))
        if row["corner"] != corner or row["kind"] not in ARCS or row["edge"] not in ("rise", "fall"):
            raise CannotRun(f"{path} line {number} is not understood: {text}")
        try:
            for key in ("clock_slew", "data_slew", "load_ff"):
                row[key] = float(row[key])
            row["value_ps"] = None if row["value_ps"] == "none" else float(row["value_ps"])
        except ValueError:
            raise CannotRun(f"{path} line {number} is not understood: {text}")
        figures.append(row)
    if not figures:
        raise CannotRun(f"{path} holds no figures")
    return figures


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(corner, model, figures, tolerance_ps, tolerance_pct):
    if model.name != f"txg_{corner}":
        miss(f"{model.path} is library {model.name}, not txg_{corner}")
    compared, interfaces, worst = 0, {}, (0.0, "")
    for row in figures:
        interfaces.setdefault(row["interface"], 0)
        where = f"{corner} {row['port']} {row['kind']} {row['edge']}"
        pin = model.pins.get(row["port"])
        if pin is None:
            miss(f"{where}: the model has no pin {row['port']}")
            continue
        arcs = model.arcs(pin, row["clock"], row["kind"])
        if len(arcs) > 1:
            raise CannotRun(f"{where}: the model has {len(arcs)} such arcs from {row['clock']}")
        if row["value_ps"] is None:
            if arcs:
                miss(f"{where}: the model has an arc from {row['clock']}, the block no path")
            else:
                line(f"note  {where}: no path in the block and no arc in the model")
            continue
        if not arcs:
            miss(f"{where}: the block has a path, the model no arc from {row['clock']}")
            continue
        tables = arcs[0].find(TABLES[(row["kind"], row["edge"])])
        if len(tables) != 1:
            raise CannotRun(f"{where}: {len(tables)} {TABLES[(row['kind'], row['edge'])]} tables")
        table = Table(tables[0], model.templates, f"{model.path} line {tables[0].line}")
        capacitance = float(pin.attributes.get("capacitance", ["0"])[0])
        point = {"related_pin_transition": row["clock_slew"], "constrained_pin_transition": row["data_slew"],
                 "input_net_transition": row["clock_slew"],
                 "total_output_net_capacitance": row["load_ff"] + capacitance}
        value = table.at(point)
        block = row["value_ps"]
        allowed = max(tolerance_ps, tolerance_pct / 100.0 * abs(block))
        difference = value - block
        compared += 1
        interfaces[row["interface"]] += 1
        text = f"{corner:<8} {row['port']:<20} {row['kind']:<6} {row['edge']:<5} model {value:9.2f}  block {block:9.2f}  " \
               f"difference {difference:7.2f}  allowed {allowed:5.2f}"
        # A hold arc may ask for more than the block needs, which costs the tile
        # a little margin and hides no miss, but never for less
        if row["kind"] == "hold" and difference > allowed:
            line(f"note  {text}  (pessimistic)")
        elif abs(difference) > allowed:
            miss(text)
        else:
            line(f"ok    {text}")
        if abs(difference) > abs(worst[0]):
            worst = (difference, where)
    for interface, count in interfaces.items():
        if not count:
            raise CannotRun(f"{corner}: no arc of interface {interface} could be compared")
    line(f"{corner}_arcs_compared".ljust(32) + f" {compared}")
    line(f"{corner}_largest_difference_ps".ljust(32) + f" {worst[0]:.2f} ({worst[1]})")
    return compared


def main():
    global report_file
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("corners", nargs="+", help="CORNER:MODEL.lib:FIGURES.txt")
    arguments = parser.parse_args()
    report_file = open(arguments.report, "w")
    status = 0
    try:
        line(f"note  tolerance: the larger of {arguments.tolerance_ps:g} ps and {arguments.tolerance_pct:g}% of the block's figure")
        total = 0
        for entry in arguments.corners:
            parts = entry.split(":")
            if len(parts) != 3:
                raise CannotRun(f"{entry} is not CORNER:MODEL:FIGURES")
            corner, model_path, figures_path = parts
            figures = read_figures(figures_path, corner)
            model = Model(model_path, corner)
            total += compare(corner, model, figures, arguments.tolerance_ps, arguments.tolerance_pct)
        if misses:
            line(f"{TITLE} CHECK FAILED: {len(misses)} misses, the first: {misses[0]}")
            status = 1
        else:
            line(f"{TITLE} CHECK PASSED: {total} arcs of the models agree with the block at "
                 f"{', '.join(entry.split(':')[0] for entry in arguments.corners)}")
    except CannotRun as error:
        line(f"{TITLE} CHECK CANNOT RUN: {error}")
        status = 2
    report_file.close()
    return status


if __name__ == "__main__":
    sys.exit(main())
