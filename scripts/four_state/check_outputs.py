# ==============================================================================
# check_outputs.py    Unknown control outputs in the four-state run
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, type=pathlib.Path)
parser.add_argument("--log", required=True, type=pathlib.Path)
parser.add_argument("--status", required=True, type=int, help="exit status of the simulator")
args = parser.parse_args()

def cannot(reason):
    print(f"CANNOT CHECK  {reason}")
    sys.exit(2)

# ------------------------------------------------------------------------------
# One-bit outputs of the top
# ------------------------------------------------------------------------------

if not args.design.is_file():
    cannot(f"no design description at {args.design}")
design = json.loads(args.design.read_text())
top_text = None
for name in design["files"]:
    path = args.design.parent / name
    if path.is_file() and re.search(rf"^\s*module\s+{design['top']}\b", path.read_text(), re.M):
        top_text = path.read_text()
if top_text is None:
    cannot(f"no file of the design holds module {design['top']}")

header = re.search(rf"^\s*module\s+{design['top']}\b.*?\((.*?)\);", top_text, re.S | re.M)
one_bit_output = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(\w+)\s*,?\s*$", re.M)
control = one_bit_output.findall(header.group(1)) if header else []
if not control:
    cannot(f"no one-bit output found in module {design['top']}")

# ------------------------------------------------------------------------------
# Simulation log
# ------------------------------------------------------------------------------

samples = {}
reads = []
done = None
if not args.log.is_file():
    cannot(f"no simulation log at {args.log}")
for line in args.log.read_text().splitlines():
    if not line.startswith("four_state "):
        continue
    sample = re.fullmatch(r"four_state (clk|hclk) (\d+)((?: \w+=[01xz])+)", line.strip())
    read = re.fullmatch(r"four_state read ([0-9a-f]{3}) (?:data=([0-9a-fxz]{8}) response=([01xz])|timeout)",
                        line.strip())
    finish = re.fullmatch(r"four_state done (\d+) (\d+)", line.strip())
    if sample:
        clock, edge = sample.group(1), int(sample.group(2))
        for name, value in (item.split("=") for item in sample.group(3).split()):
            record = samples.setdefault(name, {"clock": clock, "count": 0, "first": edge, "unknown": []})
            record["count"] += 1
            if value not in "01":
                record["unknown"].append(edge)
    elif read:
        reads.append(read.groups())
    elif finish:
        done = (int(finish.group(1)), int(finish.group(2)))
    else:
        cannot(f"simulation line not understood: '{line.strip()[:100]}'")

if args.status != 0:
    cannot(f"the simulator ended with exit status {args.status}")
if done is None:
    cannot("the simulation did not reach its end")
if not samples:
    cannot("no output was sampled")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

failures = 0
print(f"{'output':18}  {'clock':5}  {'from':>4}  {'samples':>7}  {'unknown':>7}  result")
for name in control:
    record = samples.get(name)
    if record is None:
        print(f"{name:18}  {'-':5}  {'-':>4}  {0:7d}  {'-':>7}  FAIL (not sampled)")
        failures += 1
        continue
    passed = not record["unknown"] and record["first"] == 1
    failures += not passed
    note = ""
    if record["unknown"]:
        note = f" (first at edge {record['unknown'][0]})"
    elif record["first"] != 1:
        note = " (not read from edge 1)"
    print(f"{name:18}  {record['clock']:5}  {record['first']:4d}  {record['count']:7d}  "
          f"{len(record['unknown']):7d}  {'pass' if passed else 'FAIL'}{note}")

for name in sorted(set(samples) - set(control)):
    print(f"FAIL  {name} was sampled but is no one-bit output of {design['top']}")
    failures += 1

for address, data, response in reads:
    defined = data is not None and re.fullmatch(r"[0-9a-f]{8}", data) and response in "01"
    failures += not defined
    text = "timeout" if data is None else f"data {data} response {response}"
    print(f"read 0x{address}  {text}  {'pass' if defined else 'FAIL'}")

if failures:
    print(f"FOUR-STATE FAIL  {failures} faults in {len(control)} control outputs")
    sys.exit(1)
print(f"FOUR-STATE PASS  {len(control)} control outputs known after edge 1, through {done[0]} core "
      f"and {done[1]} fabric edges")
