#!/usr/bin/env python3
# ==============================================================================
# report.py    Cells added by the layout, and clock levels
# ==============================================================================

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict


class Refusal(Exception):
    pass


def refuse(text):
    raise Refusal(text)


# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

NETLIST_LINES = [
    re.compile(r"^\s*$"),
    re.compile(r"^\s*/\*.*\*/\s*$"),
    re.compile(r"^\s*//"),
    re.compile(r"^\s*(input|output|inout|wire)\b.*;\s*$"),
    re.compile(r"^\s*assign\b.*;\s*$"),
    re.compile(r"^\s*\.[A-Za-z_]\w*\s*\(.*\)\s*,?\s*$"),
    re.compile(r"^\s*\);\s*$"),
    re.compile(r"^\s*endmodule\s*$"),
]
CELL_LINE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)\s*\(")


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    modules = 0
    in_header = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        refuse(f"netlist: {error}")
    for number, line in enumerate(lines, 1):
        if in_header:
            in_header = not line.rstrip().endswith(");")
            continue
        if MODULE_LINE.match(line):
            modules += 1
            in_header = not line.rstrip().endswith(");")
            continue
        match = CELL_LINE.match(line)
        if match:
            cells[plain(match.group(2))] = match.group(1)
            continue
        if not any(pattern.match(line) for pattern in NETLIST_LINES):
            refuse(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if modules != 1:
        refuse(f"{path}: {modules} modules, the netlist must be flat")
    if not cells:
        refuse(f"{path}: no cells")
    return cells


# ------------------------------------------------------------------------------
# Stage tables
# ------------------------------------------------------------------------------

ROLES = {"macro", "tap", "tie", "clock_buffer", "clock_gate", "hold", "port_buffer", "cell"}
HOLD_CLASSES = ("scan_shift", "macro_input", "port", "register")
REPAIR_NAMES = {
    "rebuffer": "buffer", "split": "buffer", "wire": "buffer", "load_slew": "buffer", "max_cap": "buffer",
    "max_length": "buffer", "fanout": "buffer", "remap": "logic", "clone": "logic",
}
REPAIR_NAME = re.compile(r"^(" + "|".join(REPAIR_NAMES) + r")\d+$")
THRESHOLD = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")


def table_lines(path, kind):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        refuse(f"{kind}: {error}")
    skipped = 0
    while skipped < len(lines) and (lines[skipped].startswith("#") or not lines[skipped].strip()):
        skipped += 1
    return lines[skipped:], skipped


def read_stage(path):
    lines, skipped = table_lines(path, "stage table")
    if not lines or not lines[0].startswith("stage\t"):
        refuse(f"{path}: no stage line")
    if lines[-1] != "end":
        refuse(f"{path}: cut short, no end line")
    stage = {"name": lines[0].split("\t")[1], "cells": [], "spacers": Counter()}
    for number, line in enumerate(lines[1:-1], skipped + 2):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) == 5 and fields[3] in ROLES:
            stage["cells"].append((plain(fields[1]), fields[2], fields[3], fields[4]))
        elif fields[0] == "spacer" and len(fields) == 3 and fields[2].isdigit():
            stage["spacers"][fields[1]] += int(fields[2])
        else:
            refuse(f"{path}:{number}: unparsed line: {line[:80]}")
    return stage


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        refuse(f"figures: {error}")
    for number, line in enumerate(lines, 1):
        match = re.match(r"^(\w+)\s+(\S+)$", line)
        if not match:
            refuse(f"{path}:{number}: unparsed line: {line[:80]}")
        figures[match.group(1)] = match.group(2)
    if "cells" not in figures:
        refuse(f"{path}: no cells figure")
    return figures


def drive_and_threshold(master):
    match = THRESHOLD.match(master)
    return (match.group(1), match.group(2)) if match else (master, "")


def count_stage(stage, synthesized):
    counts = Counter()
    present = set()
    for name, master, role, detail in stage["cells"]:
        present.add(name)
        origin = synthesized.get(name)
        if role == "macro":
            counts["macros"] += 1
        elif role == "tap":
            counts["taps"] += 1
        elif role == "hold":
            if detail not in HOLD_CLASSES:
                refuse(f"{stage['name']}: hold buffer {name} of unknown class {detail}")
            counts[f"hold_{detail}"] += 1
        elif role == "clock_gate":
            level = detail.rsplit(":", 1)[1]
            key = "gate_root" if level == "1" else "gate_inner"
            counts[key if origin else "gate_added"] += 1
        elif origin:
            counts["synthesized"] += 1
            if master != origin:
                old_cell, old_threshold = drive_and_threshold(origin)
                new_cell, new_threshold = drive_and_threshold(master)
                counts["resized_threshold" if old_cell == new_cell else "resized_drive"] += 1
        elif role == "clock_buffer":
            counts["tree_buffers"] += 1
        elif role == "port_buffer":
            counts["port_buffers"] += 1
        elif role == "tie":
            counts["ties_added"] += 1
        else:
            match = REPAIR_NAME.match(name)
            if not match:
                refuse(f"{stage['name']}: {name} ({master}) is neither synthesized nor of a known repair")
            counts[f"repair_{REPAIR_NAMES[match.group(1)]}"] += 1
    counts["removed"] = sum(1 for name in synthesized if name not in present)
    counts["hold_total"] = sum(counts[f"hold_{kind}"] for kind in HOLD_CLASSES)
    counts["placed"] = sum(value for key, value in counts.items()
                           if key not in ("macros", "taps", "removed", "hold_total")
                           and not key.startswith("resized"))
    counts["fillers"] = sum(value for key, value in stage["spacers"].items() if key.startswith("FILLER"))
    counts["decaps"] = sum(value for key, value in stage["spacers"].items() if key.startswith("DECAP"))
    if sum(stage["spacers"].values()) != counts["fillers"] + counts["decaps"]:
        refuse(f"{stage['name']}: spacer cells other than fillers and decaps")
    return counts


# ------------------------------------------------------------------------------
# Clock levels
# ------------------------------------------------------------------------------

LEVELS = [
    ("trunk", "Buffers above the root gates"),
    ("root_gate", "Root gates"),
    ("root_tree", "Buffers between root and inner gates"),
    ("inner_gate", "Inner gates"),
    ("leaf_tree", "Buffers below the inner gates"),
]


def level_of(part):
    if part == "wire":
        return None
    kind, level = part.split(":")
    level = int(level)
    if kind == "gate":
        return "root_gate" if level == 1 else "inner_gate"
    return ("trunk", "root_tree", "leaf_tree")[min(level, 2)]


def read_clock(path):
    lines, skipped = table_lines(path, "clock table")
    if not lines or not lines[0].startswith("stage\t"):
        refuse(f"{path}: no stage line")
    head = lines[0].split("\t")
    if len(head) != 4:
        refuse(f"{path}:{skipped + 1}: unparsed line: {lines[0][:80]}")
    tail = lines[-1].split("\t")
    if tail[0] != "end" or len(tail) != 2 or not tail[1].isdigit():
        refuse(f"{path}: cut short, no end line")
    sums = defaultdict(lambda: defaultdict(list))
    for number, line in enumerate(lines[1:-1], skipped + 2):
        fields = line.split("\t")
        if fields[0] != "sink" or len(fields) != 5 or fields[2] not in ("register", "macro"):
            refuse(f"{path}:{number}: unparsed line: {line[:80]}")
        clock, kind = fields[1], fields[2]
        path_sum = Counter()
        cells = Counter()
        last = None
        for part in fields[4].split():
            match = re.match(r"^(buffer:\d+|gate:\d+|wire)=(-?\d+\.\d+)$", part)
            if not match:
                refuse(f"{path}:{number}: unparsed stage {part}")
            level = level_of(match.group(1)) or last
            if level is None:
                refuse(f"{path}:{number}: a wire with no cell before it")
            path_sum[level] += float(match.group(2))
            if match.group(1) != "wire":
                cells[level] += 1
            last = level
        for level, _ in LEVELS:
            sums[(clock, kind)][level].append(path_sum[level])
            sums[(clock, kind)][level + "_cells"].append(cells[level])
        sums[(clock, kind)]["total"].append(sum(path_sum.values()))
    if len(lines) - 2 != int(tail[1]):
        refuse(f"{path}: {len(lines) - 2} sinks, the end line says {tail[1]}")
    return {"stage": head[1], "corner": head[2], "parasitics": head[3], "sums": sums}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

CELL_ROWS = [
    ("synthesized", "Synthesized cells kept"),
    ("resized_drive", "  of them resized (drive)"),
    ("resized_threshold", "  of them resized (threshold only)"),
    ("removed", "Synthesized cells removed"),
    ("port_buffers", "Port buffers"),
    ("ties_added", "Tie cells added"),
    ("repair_buffer", "Repair buffers inserted"),
    ("repair_logic", "Repair logic rebuilt"),
    ("tree_buffers", "Clock tree buffers"),
    ("gate_root", "Root clock gates"),
    ("gate_inner", "Inner clock gates (synthesis)"),
    ("gate_added", "Clock gates added by the tree"),
    ("hold_scan_shift", "Hold buffers, scan shift"),
    ("hold_macro_input", "Hold buffers, macro inputs"),
    ("hold_port", "Hold buffers, port paths"),
    ("hold_register", "Hold buffers, register to register"),
    ("hold_total", "Hold buffers, all"),
    ("placed", "Placed cells"),
    ("taps", "Tap cells (not counted)"),
    ("fillers", "Fillers (not counted)"),
    ("decaps", "Decaps (not counted)"),
]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                             for index, (cell, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", default=[], help="NAME=CELLS_TSV[:FIGURES]")
    parser.add_argument("--clock", action="append", default=[], help="CLOCK_TSV")
    parser.add_argument("--output", required=True)
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()
    if not options.stage:
        refuse("no stage given")

    synthesized = read_netlist(options.netlist)
    synthesized = {name: master for name, master in synthesized.items() if not master.startswith("fakeram")}
    lines = [f"Synthesized netlist: {options.netlist}, {len(synthesized)} cells without macros", ""]
    figures = {"synthesized_cells": len(synthesized)}

    names = []
    columns = []
    for entry in options.stage:
        name, _, files = entry.partition("=")
        cells_file, _, figures_file = files.partition(":")
        stage = read_stage(cells_file)
        if stage["name"] != name:
            refuse(f"{cells_file} is of stage {stage['name']}, not {name}")
        counts = count_stage(stage, synthesized)
        if figures_file:
            stage_figures = read_figures(figures_file)
            if int(stage_figures["cells"]) != counts["placed"]:
                refuse(f"{name}: {counts['placed']} placed cells counted, "
                       f"the stage's figures say {stage_figures['cells']}")
        names.append(name)
        columns.append(counts)
        for key, value in counts.items():
            figures[f"{name}_{key}"] = value
    rows = [[label] + [f"{column[key]:,}" for column in columns] for key, label in CELL_ROWS]
    lines += ["Cells by origin and stage", ""] + table(["Cells"] + names, rows) + [""]

    for path in options.clock:
        clock = read_clock(path)
        lines.append(f"Clock arrival by level, {clock['stage']}, {clock['corner']} corner, "
                     f"parasitics {clock['parasitics']}, mean over sinks, ps (cells)")
        lines.append("")
        header = ["Level"] + [f"{clock_name} {kind}s" for clock_name, kind in sorted(clock["sums"])]
        rows = []
        for level, label in LEVELS + [("total", "Total")]:
            row = [label]
            for key in sorted(clock["sums"]):
                values = clock["sums"][key][level]
                text = f"{statistics.mean(values):.1f}"
                if level != "total":
                    text += f" ({statistics.mean(clock['sums'][key][level + '_cells']):.1f})"
                row.append(text)
            rows.append(row)
        row = ["Sinks"] + [str(len(clock["sums"][key]["total"])) for key in sorted(clock["sums"])]
        lines += table(header, rows + [row]) + [""]
        for key in sorted(clock["sums"]):
            totals = clock["sums"][key]["total"]
            prefix = f"{clock['stage']}_{key[0]}_{key[1]}"
            figures[f"{prefix}_arrival_mean_ps"] = round(statistics.mean(totals), 1)
            figures[f"{prefix}_arrival_max_ps"] = round(max(totals), 1)
            for level, _ in LEVELS:
                figures[f"{prefix}_{level}_ps"] = round(statistics.mean(clock["sums"][key][level]), 1)

    with open(options.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(options.figures, "w") as report:
        for key, value in figures.items():
            report.write(f"{key:44s} {value}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except Refusal as refusal:
        print(f"LAYOUT REPORT CANNOT RUN: {refusal}")
        sys.exit(2)
