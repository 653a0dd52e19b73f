#!/usr/bin/env python3
# ==============================================================================
# summary.py    Verdict and case table of the port case runs
# ==============================================================================

import pathlib
import re
import sys

CASES = [
    "read_beside_write",
    "write_held_by_read",
    "read_after_write_column",
    "read_column_wrap",
    "read_row_wrap",
    "write_column_wrap",
    "write_row_wrap",
    "tag_interleaved",
    "error_before_last",
    "reset_with_holds",
    "shared_read_output",
]

VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
CASE = re.compile(r"^PORT_CASE (\S+) (\d+)$")
ERRORS = re.compile(r"^PORT_CASE_ERRORS (\d+)$")
STAGE = re.compile(r"^PORT_NOTE output_stage_cycles (.*)$")


def cannot(message):
    print(f"CANNOT CHECK  {message}")
    sys.exit(2)


def read_run(folder, run):
    path = folder / f"{run}.log"
    if not path.is_file():
        cannot(f"no log of run {run} ({path})")
    verdict = None
    counts = {}
    errors = None
    stage = None
    checker_lines = []
    for line in path.read_text(errors="replace").splitlines():
        if VERDICT.match(line):
            verdict = line
        elif line.startswith("PORT_CASE_ERRORS"):
            match = ERRORS.match(line)
            if not match or errors is not None:
                cannot(f"run {run}: unreadable or repeated line '{line}'")
            errors = int(match.group(1))
        elif line.startswith("PORT_CASE"):
            match = CASE.match(line)
            if not match or match.group(1) not in CASES or match.group(1) in counts:
                cannot(f"run {run}: unreadable, unknown or repeated line '{line}'")
            counts[match.group(1)] = int(match.group(2))
        elif STAGE.match(line):
            stage = STAGE.match(line).group(1)
        if "port check:" in line:
            checker_lines.append(line.strip())
    if verdict is None:
        cannot(f"run {run} gave no verdict, see {path}")
    missing = [name for name in CASES if name not in counts]
    if missing:
        cannot(f"run {run} has no PORT_CASE line for {', '.join(missing)}, see {path}")
    if errors is None:
        cannot(f"run {run} has no PORT_CASE_ERRORS line, see {path}")
    return verdict, counts, errors, stage, checker_lines


def main():
    if len(sys.argv) < 3:
        cannot("usage: summary.py FOLDER RUN...")
    folder = pathlib.Path(sys.argv[1])
    runs = sys.argv[2:]
    results = {run: read_run(folder, run) for run in runs}

    # Runs
    failed = False
    checker_errors = 0
    for run in runs:
        verdict, counts, errors, stage, checker_lines = results[run]
        checker_errors += errors
        problems = []
        if not verdict.startswith("BENCH PASS"):
            problems.append(verdict)
        if errors > 0 or checker_lines:
            problems.append(f"{errors} checker errors")
        if problems:
            failed = True
            print(f"{run}: FAIL, {'; '.join(problems)}")
            for line in checker_lines[:3]:
                print(f"  {line}")
        else:
            print(f"{run}: pass")
        if stage:
            print(f"  output stage: {stage}")

    # Case table
    width = max(len(name) for name in CASES)
    columns = [max(len(run), 7) for run in runs]
    print()
    print(f"{'Case':<{width}}  " + "  ".join(f"{run:>{size}}" for run, size in zip(runs, columns)) + f"  {'Total':>8}")
    missed = []
    for name in CASES:
        counts = [results[run][1][name] for run in runs]
        total = sum(counts)
        mark = ""
        if total == 0:
            missed.append(name)
            mark = "  MISS"
        print(f"{name:<{width}}  " + "  ".join(f"{count:>{size}}" for count, size in zip(counts, columns))
              + f"  {total:>8}{mark}")
    print()

    for name in missed:
        print(f"MISS {name}: no run reached this case")
    if missed:
        failed = True
    print(f"CHECKER ERRORS {checker_errors}")
    print("PORT CASES FAIL" if failed else "PORT CASES PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
