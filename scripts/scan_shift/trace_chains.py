# ==============================================================================
# trace_chains.py    Scan chains traced through a netlist, and stimulus
# ==============================================================================

import argparse
import json
import pathlib
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--source", default="", help="name of the netlist in the report, if read from a copy")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--fabric-chains", default="15", help="chains on hclk, comma separated")
parser.add_argument("--chain-list", default="", help="chain lengths from placement, checked when given")
parser.add_argument("--margin", type=int, default=64, help="compared bits beyond the chain length")
parser.add_argument("--output", required=True, type=pathlib.Path)
args = parser.parse_args()

problems = []

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if not args.netlist.is_file():
    sys.exit(f"no netlist at {args.netlist}")
text = args.netlist.read_text()

body = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*)^\s*endmodule\b", text, re.S | re.M)
if not body:
    sys.exit("netlist: no module found")

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
declaration = re.compile(r"^\s*(?:input|output|inout|wire)\b")
assignment = re.compile(rf"^\s*assign\s+({identifier}(?:\s*\[\d+\])?)\s*=\s*({identifier}(?:\s*\[\d+\])?)\s*$")
instance = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# Output pins of the standard cells. Macro outputs never feed a chain.
driving_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

def net_name(expression):
    return re.sub(r"\s+", "", expression)

cells = {}
drivers = {}
flop_count = 0

def add_driver(net, source):
    if net in drivers:
        problems.append(f"net {net} has two drivers, {drivers[net][0]} and {source[0]}")
    drivers[net] = source

for statement in body.group(1).split(";"):
    if not statement.strip() or declaration.match(statement):
        continue
    match = assignment.match(statement)
    if match:
        add_driver(net_name(match.group(1)), ("assign", "=", net_name(match.group(2))))
        continue
    match = instance.match(statement)
    if not match:
        sys.exit(f"netlist: cannot parse statement '{statement.strip()[:120]}'")
    cell, name, pin_text = match.groups()
    pins = {pin: net_name(net) for pin, net in connection.findall(pin_text)}
    cells[name] = (cell, pins)
    if cell.startswith("SDFH"):
        flop_count += 1
    for pin, net in pins.items():
        if pin in driving_pins and net and not net.startswith("{"):
            add_driver(net, (name, pin))

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Each chain is walked back from its output port through buffers, inverters
# and scan flops (SI to QN) until a scan input is reached
def trace(index):
    net = f"scan_out[{index}]"
    flops, inversions, seen = [], 0, set()
    while True:
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            source = int(start.group(1))
            if source != index:
                problems.append(f"chain {index} starts at scan_in[{source}]")
            return list(reversed(flops)), inversions, source
        if net in seen:
            problems.append(f"chain {index} loops at net {net}")
            return list(reversed(flops)), inversions, None
        seen.add(net)
        if net not in drivers:
            problems.append(f"chain {index}: nothing drives net {net}")
            return list(reversed(flops)), inversions, None
        name, pin = drivers[net][0], drivers[net][1]
        if name == "assign":
            net = drivers[net][2]
            continue
        cell, pins = cells[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif re.match(r"(BUF|HB)", cell):
            net = pins.get("A", "")
        elif re.match(r"(INV|CKINVDC)", cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            problems.append(f"chain {index}: net {net} is driven by {cell} {name} pin {pin}")
            return list(reversed(flops)), inversions, None

fabric = {int(item) for item in args.fabric_chains.split(",") if item.strip()}
chains = []
on_chain = {}
for index in range(args.chains):
    flops, inversions, source = trace(index)
    if not flops:
        problems.append(f"chain {index} holds no flop")
    for name in flops:
        if name in on_chain:
            problems.append(f"flop {name} is on chains {on_chain[name]} and {index}")
        on_chain[name] = index
    chains.append({"chain": index, "clock": "hclk" if index in fabric else "clk", "flops": len(flops),
                   "inversions": inversions, "traced": source is not None,
                   "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})

if flop_count == 0:
    sys.exit("netlist: no scan flop found")
if len(on_chain) != flop_count:
    problems.append(f"{flop_count - len(on_chain)} of {flop_count} scan flops are on no chain")

# ------------------------------------------------------------------------------
# Chain list from placement
# ------------------------------------------------------------------------------

if args.chain_list:
    listed = {}
    path = pathlib.Path(args.chain_list)
    if not path.is_file():
        sys.exit(f"no chain list at {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+(\d+) flops\b", line)
        if not match:
            sys.exit(f"chain list: cannot parse line '{line}'")
        listed[int(match.group(1))] = int(match.group(2))
    for chain in chains:
        expected = listed.get(chain["chain"])
        chain["listed"] = expected
        if expected != chain["flops"]:
            problems.append(f"chain {chain['chain']} traces {chain['flops']} flops, the chain list has {expected}")

# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

# Each chain gets its own random sequence, so that crossed chains show too.
# One phase per clock passes the longest chain of that clock twice over, plus
# the margin.
phases = []
for clock in ("clk", "hclk"):
    longest = max([chain["flops"] for chain in chains if chain["clock"] == clock], default=0)
    phases.append({"clock": clock, "cycles": 2 * longest + args.margin})

streams = [random.Random(f"scan chain {index}") for index in range(args.chains)]
stimulus = []
for phase in phases:
    phase["bits"] = [[streams[index].getrandbits(1) for _ in range(phase["cycles"])]
                     for index in range(args.chains)]
    for cycle in range(phase["cycles"]):
        stimulus.append("".join(str(phase["bits"][index][cycle]) for index in reversed(range(args.chains))))

args.output.mkdir(parents=True, exist_ok=True)
(args.output / "stimulus.mem").write_text("\n".join(stimulus) + "\n")
(args.output / "chains.json").write_text(json.dumps(
    {"netlist": args.source or str(args.netlist), "chain_list": args.chain_list, "margin": args.margin,
     "scan_flops": flop_count, "chains": chains, "phases": phases, "problems": problems}, indent=1))

for chain in chains:
    print(f"trace: chain {chain['chain']:2d}  {chain['clock']:4s}  {chain['flops']:5d} flops"
          f"  {chain['inversions']:5d} inversions")
print(f"trace: {flop_count} scan flops, {len(problems)} problems")
for problem in problems:
    print(f"trace: {problem}")
print("plusargs: " + " ".join(f"+{phase['clock']}_cycles={phase['cycles']}" for phase in phases))
