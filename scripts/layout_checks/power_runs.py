#!/usr/bin/env python3
# ==============================================================================
# power_runs.py    Bench runs and their activity over the marked windows
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.]+)\s*$", re.M)
BENCH_FAIL = re.compile(r"^BENCH FAIL at cycle (\d+): (.*)$", re.M)
COMMENT = re.compile(r"^\s*//.*$", re.M)
SAIF_TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PS_PER_NS = 1000


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Runs of the bench
# ------------------------------------------------------------------------------

def run_bench(binary, arguments, log_path, folder):
    with open(log_path, "w") as log:
        status = subprocess.run([binary, *arguments], stdout=log, stderr=subprocess.STDOUT, cwd=folder).returncode
    with open(log_path) as log:
        text = log.read()
    return status, text


def figures_of(text):
    return {key: float(value) for key, value in FIGURE.findall(text)}


def read_runs(path):
    runs = []
    with open(path) as table:
        for line in table:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise CannotRun(f"{path}: a row must name a measurement, a bench run and two figures: {line.strip()}")
            runs.append(dict(zip(("name", "test", "start", "end"), words)))
    if not runs:
        raise CannotRun(f"{path} names no run")
    return runs


def split_jobs(windows, jobs):
    """Chunks for each window, in proportion to its length, at least one each."""
    total = sum(end - start for start, end in windows.values())
    counts = {key: max(1, int(jobs * (end - start) / total)) for key, (start, end) in windows.items()}
    while sum(counts.values()) < jobs:
        key = max(counts, key=lambda k: (windows[k][1] - windows[k][0]) / counts[k])
        counts[key] += 1
    chunks = []
    for key, (start, end) in windows.items():
        step = (end - start) / counts[key]
        edges = [round(start + index * step) for index in range(counts[key])] + [end]
        chunks += [(key, index, edges[index], edges[index + 1]) for index in range(counts[key])]
    return chunks


# ------------------------------------------------------------------------------
# Activity files
# ------------------------------------------------------------------------------

def parse_saif(path):
    with open(path) as saif:
        tokens = SAIF_TOKEN.findall(COMMENT.sub("", saif.read()))
    position = 0

    def parse():
        nonlocal position
        if tokens[position] != "(":
            word = tokens[position]
            position += 1
            return word
        position += 1
        items = []
        while tokens[position] != ")":
            items.append(parse())
        position += 1
        return items

    try:
        return parse()
    except IndexError:
        raise CannotRun(f"{path} ends early")


def find_instance(tree, path):
    level = tree
    for name in path:
        found = [item for item in level if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if len(found) != 1:
            raise CannotRun(f"no single instance {name} in the activity file")
        level = found[0]
    return level


def net_activity(instance):
    nets = {}
    for item in instance:
        if not (isinstance(item, list) and item and item[0] == "NET"):
            continue
        for net in item[1:]:
            fields = {entry[0]: int(entry[1]) for entry in net[1:]}
            nets[net[0].replace("\\", "")] = fields
    if not nets:
        raise CannotRun("the design instance of the activity file has no nets")
    return nets


def window_activity(path, scope, start_ps, end_ps):
    """Nets of one chunk, their times made the window's own."""
    tree = parse_saif(path)
    if tree[0] != "SAIFILE":
        raise CannotRun(f"{path} is not SAIF")
    header = {item[0]: item[1:] for item in tree if isinstance(item, list) and item and item[0] != "INSTANCE"}
    if header.get("TIMESCALE") != ["1ps"]:
        raise CannotRun(f"{path} is not timed in picoseconds")
    duration = end_ps - start_ps

    # The simulator's file counts time from zero rather than from the start of
    # recording, and counts one toggle for a net that is high when recording
    # starts. Times are therefore rebuilt from the window, and a net held high
    # throughout loses that toggle; a net that moves keeps at most one too many.
    nets = net_activity(find_instance(tree, scope))
    for name, fields in nets.items():
        high, unknown, floating = fields.get("T1", 0), fields.get("TX", 0), fields.get("TZ", 0)
        if high + unknown + floating > duration + 2:
            raise CannotRun(f"{path}: {name} is timed for longer than its window")
        if fields.get("TC", 0) == 1 and high >= duration - 2:
            fields["TC"] = 0
        fields["T1"], fields["TX"], fields["TZ"] = (min(time, duration) for time in (high, unknown, floating))
        fields["T0"] = max(0, duration - fields["T1"] - fields["TX"] - fields["TZ"])
    return nets, duration


def read_netlist(path):
    """Ports, and the pins of each instance with the nets on them."""
    with open(path) as netlist:
        text = netlist.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1 or "endmodule" not in text:
        raise CannotRun(f"{path} is not one flat module")
    ports = []
    for direction, width, names in PORT.findall(text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(bound) for bound in width.strip("[]").split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    instances = {}
    for master, name, connections in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = [(pin, net.strip().lstrip("\\")) for pin, net in CONNECTION.findall(connections) if net.strip()]
        instances[name.strip().lstrip("\\")] = (master, pins)
    if not instances:
        raise CannotRun(f"{path} holds no instances")
    return ports, instances


def write_saif(path, nets, duration, netlist):
    """Activity of every port and instance pin, from the net on it."""
    ports, instances = netlist
    missing = set()

    def entry(name, net):
        fields = nets.get(net)
        if fields is None:
            missing.add(net)
            return ""
        return (f"({name} (T0 {fields['T0']}) (T1 {fields['T1']}) (TX {fields['TX']}) (TZ {fields['TZ']})"
                f" (TC {fields['TC']}))")

    with open(path, "w") as saif:
        saif.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        saif.write(f"(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {duration})\n")
        saif.write("(INSTANCE txg_tb\n (INSTANCE dut\n  (NET\n")
        for port in ports:
            saif.write(f"   {entry(port, port)}\n")
        saif.write("  )\n")
        for name, (master, pins) in instances.items():
            lines = [entry(pin, net) for pin, net in pins]
            if any(lines):
                saif.write(f"  (INSTANCE {name}\n   (NET\n    " + "\n    ".join(line for line in lines if line)
                           + "\n   )\n  )\n")
        saif.write(" )\n)\n)\n")
    return missing


def flop_clocks(path):
    """The clock pin of each cell whose model changes state on a clock edge."""
    with open(path) as models:
        text = models.read()
    clocks = {}
    for name, body in re.findall(r"^module (\w+)\((.*?)^endmodule", text, re.M | re.S):
        edge = re.search(r"@\((?:pos|neg)edge (\w+)\)", body)
        if edge:
            clocks[name] = edge.group(1)
    if not clocks:
        raise CannotRun(f"no flop among the cell models in {path}")
    return clocks


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="the bench that records activity")
    parser.add_argument("--plain-binary", required=True, help="the same bench, recording nothing")
    parser.add_argument("--run-args", default="")
    parser.add_argument("--design", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--scope", default="power_window/bench/dut")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    binary = os.path.abspath(args.binary)
    plain_binary = os.path.abspath(args.plain_binary)
    os.makedirs(out, exist_ok=True)
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        with open(args.design) as design_file:
            design = json.load(design_file)
        clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
        core_clock = design["clocks"][0]
        bench_arguments = shlex.split(args.run_args) + [f"+period_ns={core_clock['period_ns']}"]
        runs = read_runs(args.runs)
        tests = sorted({run["test"] for run in runs})

        # The bench runs whole first, on a binary that records nothing, and
        # marks the windows
        marked = {}
        verdicts = {}
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            results = {test: pool.submit(run_bench, plain_binary, [*bench_arguments, f"+test={test}"],
                                         f"{out}/{test}.log", out) for test in tests}
        for test, future in results.items():
            status, text = future.result()
            verdicts[test] = (status, text)
            marked[test] = figures_of(text)

        windows = {}
        for run in runs:
            figures = marked[run["test"]]
            if run["start"] not in figures or run["end"] not in figures:
                raise CannotRun(f"run {run['test']} printed no {run['start']} or {run['end']}")
            start, end = (round(figures[run[key]] * PS_PER_NS) for key in ("start", "end"))
            if end <= start:
                raise CannotRun(f"window {run['start']} to {run['end']} of run {run['test']} is empty")
            run["key"] = (run["test"], start, end)
            windows[run["key"]] = (start, end)

        # A run that fails only after its windows still gives their activity
        for test, (status, text) in verdicts.items():
            if status == 0 and "BENCH PASS" in text:
                continue
            failures = [(int(cycle), message) for cycle, message in BENCH_FAIL.findall(text)]
            last_end = max(end for key, (start, end) in windows.items() if key[0] == test)
            if not failures or min(failures)[0] * core_clock["period_ns"] * PS_PER_NS <= last_end:
                raise CannotRun(f"run {test} of the bench failed on the netlist in or before its window, "
                                f"see {out}/{test}.log")
            cycle, message = min(failures)
            say(f"note  run {test} failed at cycle {cycle}, after its window: {message.strip()}")

        # Each window is recorded in chunks side by side, and the chunks added up
        chunks = split_jobs(windows, args.jobs)
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            for key, index, start, end in chunks:
                test = key[0]
                stem = f"{out}/{test}_{key[1]}_{index}"
                arguments = [*bench_arguments, f"+test={test}", f"+record_from_ns={start / PS_PER_NS:.3f}",
                             f"+record_to_ns={end / PS_PER_NS:.3f}", f"+activity_file={stem}.saif"]
                jobs[(key, index, start, end, stem)] = pool.submit(run_bench, binary, arguments, f"{stem}.log", out)

        activity = {}
        confirmed = set()
        for (key, index, start, end, stem), future in jobs.items():
            status, text = future.result()
            if status != 0:
                raise CannotRun(f"recording of {key[0]} from {start} ps failed, see {stem}.log")
            figures = figures_of(text)
            for run in (run for run in runs if run["key"] == key):
                for figure in (run["start"], run["end"]):
                    if figure not in figures:
                        continue
                    if round(figures[figure] * PS_PER_NS) not in key[1:]:
                        raise CannotRun(f"run {key[0]} marked {figure} {figures[figure]} when recorded, "
                                        f"not as before, so it is not repeatable")
                    confirmed.add(key)
            nets, duration = window_activity(f"{stem}.saif", args.scope.split("/"), start, end)
            total, summed = activity.get(key, ({}, 0))
            for name, fields in nets.items():
                entry = total.setdefault(name, {"T0": 0, "T1": 0, "TX": 0, "TZ": 0, "TC": 0})
                for field in entry:
                    entry[field] += fields.get(field, 0)
            activity[key] = (total, summed + duration)

        for key in windows:
            if key not in confirmed:
                raise CannotRun(f"no recording of {key[0]} marked its window again, so it may differ from the first run")

        # Clocks in the recording must run at the bench's periods
        netlist = read_netlist(args.netlist)
        clock_pins = flop_clocks(args.models)
        flops = [(name, dict(pins).get(clock_pins[master])) for name, (master, pins) in netlist[1].items()
                 if master in clock_pins]
        say(f"{'flops':<32} {len(flops)}")
        for run in runs:
            key = run["key"]
            nets, duration = activity[key]
            for port, period_ns in clocks.items():
                if port not in nets:
                    raise CannotRun(f"clock {port} is not in the activity of {run['name']}")
                measured_ns = 2 * duration / PS_PER_NS / max(1, nets[port]["TC"])
                if abs(measured_ns - period_ns) > 0.01 * period_ns:
                    raise CannotRun(f"{port} ran at {measured_ns:.4f} ns in {run['name']}, not {period_ns} ns")

            missing = write_saif(f"{out}/{run['name']}.saif", nets, duration, netlist)
            if missing:
                raise CannotRun(f"{len(missing)} nets of the netlist are not in the activity of {run['name']}, "
                                f"the first: {sorted(missing)[0]}")

            unrecorded = [name for name, net in flops if net not in nets]
            if unrecorded:
                raise CannotRun(f"the clock of flop {unrecorded[0]} is not in the activity of {run['name']}")
            clocked = sum(1 for name, net in flops if nets[net]["TC"] > 0)
            count = sum(1 for chunk in chunks if chunk[0] == key)
            say(f"{run['name'] + '_window_ns':<32} {key[1] / PS_PER_NS:.1f} {key[2] / PS_PER_NS:.1f}")
            say(f"{run['name'] + '_recorded_chunks':<32} {count}")
            say(f"{run['name'] + '_recorded_nets':<32} {len(nets)}")
            say(f"{run['name'] + '_clocked_flops':<32} {clocked}")
    except (CannotRun, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        say(f"IDLE_POWER CHECK CANNOT RUN: {error}")
        sys.exit(2)

    with open(f"{out}/windows.txt", "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
