# ==============================================================================
# scan_enable_cut.py    Netlist with one scan flop's SE tied low
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The middle scan flop of the file loads its functional input in shift
flops = list(re.finditer(r"^ SDFH\w+ (\S+) +\(.*?\);", text, re.S | re.M))
if not flops:
    sys.exit("scan_enable_cut: no scan flop found")
flop = flops[len(flops) // 2]
block, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"scan_enable_cut: no SE pin on {flop.group(1)}")

open(target, "w").write(text[:flop.start()] + block + text[flop.end():])
print(f"scan_enable_cut: SE of {flop.group(1)} tied low")
