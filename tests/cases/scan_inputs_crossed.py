# ==============================================================================
# scan_inputs_crossed.py    Netlist with scan_in[2] and scan_in[3] crossed
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header, body = text.split(");", 1)

swapped = {"(scan_in[2])": "(scan_in[3])", "(scan_in[3])": "(scan_in[2])"}
body, count = re.subn(r"\(scan_in\[[23]\]\)", lambda match: swapped[match.group(0)], body)
if count < 2:
    sys.exit(f"scan_inputs_crossed: {count} scan_in[2] or scan_in[3] loads found")

open(target, "w").write(header + ");" + body)
print(f"scan_inputs_crossed: {count} loads of scan_in[2] and scan_in[3] exchanged")
