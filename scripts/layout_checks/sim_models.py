#!/usr/bin/env python3
# ==============================================================================
# sim_models.py    Cell models for the gate-level bench, from Liberty
# ==============================================================================

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--physical", required=True, help="the platform's Verilog of the cells without pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Each cell's function and flops come from its Liberty. Cells whose
    # function Liberty gives only as a state table (the clock gates) are left
    # to the bench's own models.
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in args.liberty)
    script += f"write_verilog -noattr {args.out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("IDLE_POWER CHECK CANNOT RUN: the cell models could not be made from Liberty")
        sys.exit(2)

    # Fill, decap and taps have no pins, and no Liberty cell, in any flavour
    with open(args.physical) as physical:
        names = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*;", physical.read(), re.M)
    flavours = sorted(set(re.findall(r"_(R|L|SL)VT_", " ".join(args.liberty))))
    if not names or not flavours:
        print(f"IDLE_POWER CHECK CANNOT RUN: no pinless cells in {args.physical} or no flavour in the Liberty names")
        sys.exit(2)
    with open(args.out) as models:
        text = models.read()
    with open(args.out, "a") as models:
        models.write("\n// Cells without pins\n")
        for flavour in flavours:
            for name in names:
                if f"module {name}_ASAP7_75t_{flavour}(" not in text:
                    models.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
    count = len(re.findall(r"^module ", open(args.out).read(), re.M))
    print(f"{count} cell models in {args.out}")


if __name__ == "__main__":
    main()
