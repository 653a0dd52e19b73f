# ==============================================================================
# compare_shift.py    Scan chain outputs against the shifted patterns
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, type=pathlib.Path)
parser.add_argument("--log", required=True, type=pathlib.Path)
parser.add_argument("--status", required=True, type=int, help="exit status of the simulator")
args = parser.parse_args()

def cannot(reason):
    print(f"CANNOT CHECK  {reason}")
    sys.exit(2)

if not args.chains.is_file():
    cannot(f"no chain trace at {args.chains}")
if not args.log.is_file():
    cannot(f"no simulation log at {args.log}")
trace = json.loads(args.chains.read_text())
chains, phases = trace["chains"], {phase["clock"]: phase for phase in trace["phases"]}
count = len(chains)

# ------------------------------------------------------------------------------
# Simulation log
# ------------------------------------------------------------------------------

# Lines of the harness start with "scan "; each of them must parse
observed = {clock: [] for clock in phases}
done = None
for line in args.log.read_text().splitlines():
    if not line.startswith("scan "):
        continue
    sample = re.fullmatch(r"scan (clk|hclk) (\d+) ([01xz]+)", line.strip())
    finish = re.fullmatch(r"scan done (\d+) (\d+)", line.strip())
    if sample and sample.group(1) in observed and len(sample.group(3)) == count \
            and int(sample.group(2)) == len(observed[sample.group(1)]):
        observed[sample.group(1)].append(sample.group(3)[::-1])
    elif finish:
        done = (int(finish.group(1)), int(finish.group(2)))
    else:
        cannot(f"simulation line not understood: '{line.strip()[:80]}'")

if args.status != 0:
    cannot(f"the simulator ended with exit status {args.status}")
if done is None:
    cannot("the simulation did not finish its shift")
for clock, phase in phases.items():
    if len(observed[clock]) != phase["cycles"]:
        cannot(f"{len(observed[clock])} samples on {clock}, {phase['cycles']} expected")

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# With L flops on a chain, the sample after edge i holds the input of edge
# i - L + 1, complemented once per flop and per inverter on the way. The
# length seen in simulation is the lag at which the whole output matches.
def seen_length(output, sent):
    inverse = "".join("1" if bit == "0" else "0" for bit in sent)
    for lag in range(len(output) - trace["margin"] + 1):
        window = output[lag:]
        if window == sent[:len(window)] or window == inverse[:len(window)]:
            return lag + 1
    return None

failures = 0
print(f"{'chain':>5}  {'clock':5}  {'flops':>5}  {'listed':>6}  {'seen':>5}  {'compared':>8}  {'wrong':>5}  result")
for chain in chains:
    index, clock, length = chain["chain"], chain["clock"], chain["flops"]
    phase = phases.get(clock)
    if phase is None:
        cannot(f"no shift on {clock} for chain {index}")
    sent = "".join(str(bit) for bit in phase["bits"][index])
    output = "".join(sample[index] for sample in observed[clock])
    parity = chain["inversions"] % 2

    compared = wrong = 0
    if length > 0:
        for cycle in range(length - 1, len(output)):
            expected = str(int(sent[cycle - length + 1]) ^ parity)
            compared += 1
            wrong += output[cycle] != expected
    seen = seen_length(output, sent)

    passed = length > 0 and chain["traced"] and compared > length and wrong == 0 and seen == length
    failures += not passed
    print(f"{index:5d}  {clock:5}  {length:5d}  {chain.get('listed') or '-':>6}  {seen or '-':>5}  "
          f"{compared:8d}  {wrong:5d}  {'pass' if passed else 'FAIL'}")

for problem in trace["problems"]:
    print(f"FAIL  {problem}")
failures += len(trace["problems"])

total = sum(chain["flops"] for chain in chains)
if trace["chain_list"]:
    print(f"lengths checked against {trace['chain_list']}")
else:
    print("no chain list given, lengths from the netlist alone")
if failures:
    print(f"SCAN FAIL  {failures} faults, {count} chains of {total} flops in {trace['netlist']}")
    sys.exit(1)
print(f"SCAN PASS  {count} chains, {total} of {trace['scan_flops']} scan flops, in {trace['netlist']}")
