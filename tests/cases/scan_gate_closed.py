# ==============================================================================
# scan_gate_closed.py    Netlist with one clock gate's SE tied low
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The middle clock gate of the file is left to its functional enable in shift
gates = list(re.finditer(r"^ ICG\w+ (\S+) +\(.*?\);", text, re.S | re.M))
if not gates:
    sys.exit("scan_gate_closed: no clock gate found")
gate = gates[len(gates) // 2]
block, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", gate.group(0))
if count != 1:
    sys.exit(f"scan_gate_closed: no SE pin on {gate.group(1)}")

open(target, "w").write(text[:gate.start()] + block + text[gate.end():])
print(f"scan_gate_closed: SE of {gate.group(1)} tied low")
