#!/usr/bin/env python3
# ==============================================================================
# vt_share.py    SLVT share of the standard cells in a netlist
# ==============================================================================

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "rvt", "L": "lvt", "SL": "slvt", "SRAM": "sram"}


class CannotRun(Exception):
    pass


def count_masters(path):
    masters = collections.Counter()
    modules = 0
    ended = False
    try:
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module "):
                    modules += 1
                    continue
                if line.startswith("endmodule"):
                    ended = True
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters[match.group(1)] += 1
    except OSError as error:
        raise CannotRun(f"netlist: {error}")
    if modules != 1 or not ended:
        raise CannotRun(f"{path} holds {modules} modules and {'an' if ended else 'no'} endmodule, not one flat module")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def figure(key, value):
        say(f"{key:<32} {value}")

    def finish(status):
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        sys.exit(status)

    try:
        masters = count_masters(args.netlist)

        # Fill, decap and taps carry no logic, so they stay out of the share
        counts = collections.Counter()
        physical = 0
        macros = 0
        unknown = []
        for master, number in masters.items():
            match = CELL.match(master)
            if master in args.macros:
                macros += number
            elif not match:
                unknown.append(master)
            elif PHYSICAL.match(match.group(1)):
                physical += number
            else:
                counts[FLAVOURS[match.group(2)]] += number
        if unknown:
            raise CannotRun(f"masters that are neither cells nor listed macros: {', '.join(sorted(unknown)[:5])}")
        cells = sum(counts.values())
        if not cells:
            raise CannotRun(f"no standard cells in {args.netlist}")
    except CannotRun as error:
        say(f"VT_SHARE CHECK CANNOT RUN: {error}")
        finish(2)

    share = 100.0 * counts["slvt"] / cells
    figure("cells", cells)
    for flavour in ("rvt", "lvt", "slvt", "sram"):
        figure(f"{flavour}_cells", counts[flavour])
        figure(f"{flavour}_share_pct", f"{100.0 * counts[flavour] / cells:.2f}")
    figure("physical_cells", physical)
    figure("macros", macros)

    if share > args.limit_pct:
        say(f"MISS  {counts['slvt']} SLVT cells are {share:.2f}% of {cells}, over {args.limit_pct:g}%")
        say(f"VT_SHARE CHECK FAILED: SLVT share {share:.2f}% over {args.limit_pct:g}%")
        finish(1)
    say(f"VT_SHARE CHECK PASSED: SLVT share {share:.2f}% of {cells} cells, at most {args.limit_pct:g}%; "
        f"LVT {100.0 * counts['lvt'] / cells:.2f}%, unrestricted")
    finish(0)


if __name__ == "__main__":
    main()
