# ==============================================================================
# scan_flop_skipped.py    Netlist with two neighbouring SI connections swapped
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

flops = list(re.finditer(r"^ SDFH\w+ (\S+) +\(.*?\);", text, re.S | re.M))
def pin(flop, name):
    match = re.search(rf"\.{name}\(([^()]*)\)", flop.group(0))
    return match.group(1).strip() if match else None

# A flop A whose QN feeds the SI of flop B directly, from the middle of the
# file on. After the swap A's SI takes its own QN and B follows A's
# predecessor, so the chain is one flop short and A is left on a loop.
feeding = {pin(flop, "QN"): flop for flop in flops}
for loader in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
    driver = feeding.get(pin(loader, "SI"))
    if driver is not None and driver is not loader:
        break
else:
    sys.exit("scan_flop_skipped: no flop feeds another directly")

edits = {driver: pin(loader, "SI"), loader: pin(driver, "SI")}
pieces, position = [], 0
for flop in sorted(edits, key=lambda item: item.start()):
    block = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({edits[flop]})", flop.group(0))
    pieces += [text[position:flop.start()], block]
    position = flop.end()
pieces.append(text[position:])

open(target, "w").write("".join(pieces))
print(f"scan_flop_skipped: {driver.group(1)} taken off its chain, {loader.group(1)} follows its predecessor")
