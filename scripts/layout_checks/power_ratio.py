#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py    Idle over workload standard-cell power, against its limit
# ==============================================================================

import argparse
import re
import sys

FIGURE = re.compile(r"^(\w+)\s+(.+?)\s*$")


def read_figures(path, notes=None):
    figures = {}
    with open(path) as report:
        for line in report:
            match = FIGURE.match(line)
            if line.startswith("note") and notes is not None:
                notes.append(line.rstrip())
            elif match and not line.startswith("MISS") and " CHECK " not in line:
                figures[match.group(1)] = match.group(2)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    def say(text):
        print(text)

    try:
        notes = []
        windows = read_figures(f"{args.folder}/windows.txt", notes)
        power = {}
        measured = {}
        for run in ("idle", "workload"):
            for corner in args.corners:
                figures = read_figures(f"{args.folder}/cell_power_{run}_{corner}.rpt")
                power[run, corner] = float(figures[f"{run}_cell_power_{corner}_mw"])
                measured.update(figures)
    except (OSError, KeyError, ValueError) as error:
        say(f"IDLE_POWER CHECK CANNOT RUN: the power of a window is missing ({error})")
        sys.exit(2)

    for key, value in list(windows.items()) + list(measured.items()):
        say(f"{key:<32} {value}")
    misses = []
    ratios = {}
    for corner in args.corners:
        ratios[corner] = 100.0 * power["idle", corner] / power["workload", corner]
        say(f"{'idle_power_ratio_' + corner + '_pct':<32} {ratios[corner]:.2f}")
        if ratios[corner] > args.limit_pct:
            misses.append(f"idle standard-cell power is {ratios[corner]:.2f}% of the workload's at the {corner} "
                          f"corner, over {args.limit_pct:g}%")
    worst = max(ratios.values())
    say(f"{'idle_power_ratio_pct':<32} {worst:.2f}")
    for note in notes:
        say(note)
    say("note  an estimate: the macros are abstract SRAM models and are left out, and a net that is high when "
        "recording starts may count one toggle too many")

    for miss in misses:
        say(f"MISS  {miss}")
    if misses:
        say(f"IDLE_POWER CHECK FAILED: {misses[0]}")
        sys.exit(1)
    say(f"IDLE_POWER CHECK PASSED: idle standard-cell power at most {worst:.2f}% of the workload's, "
        f"within {args.limit_pct:g}%")


if __name__ == "__main__":
    main()
