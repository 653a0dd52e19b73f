#!/usr/bin/env python3
# ==============================================================================
# record.py    Memory record of a command and its process tree
# ==============================================================================
#
# Usage: record.py CSV OUT_DIR INTERVAL -- COMMAND ...
#
# Runs COMMAND, and every INTERVAL seconds writes a row to CSV: seconds since the
# start, the resident memory of COMMAND's own process (the main process) and its
# memory in swap, the resident memory of that process and all its descendants,
# memory in use on the machine, swap in use, the three largest descendants, and
# the folders under OUT_DIR written to since the last row (the checks then at
# work). At the end it prints the wall time, the main process's peak (resident
# and swapped) with the checks at work then, and the peaks of memory and swap in
# use, and exits with COMMAND's status.

import csv
import os
import subprocess
import sys
import time


def meminfo():
    values = {}
    with open('/proc/meminfo') as f:
        for line in f:
            key, rest = line.split(':', 1)
            values[key] = int(rest.split()[0])
    return values


def status_mb(pid, key):
    try:
        with open(f'/proc/{pid}/status') as f:
            for line in f:
                if line.startswith(key + ':'):
                    return int(line.split()[1]) / 1024.0
    except OSError:
        pass
    return 0.0


def rss_mb(pid):
    return status_mb(pid, 'VmRSS')


def name(pid):
    try:
        with open(f'/proc/{pid}/comm') as f:
            return f.read().strip()
    except OSError:
        return '?'


def descendants(root):
    children = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as f:
                fields = f.read().rsplit(')', 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    found, stack = [], [root]
    while stack:
        for child in children.get(stack.pop(), []):
            found.append(child)
            stack.append(child)
    return found


def active_folders(out_dir, since):
    active = set()
    for top, dirs, files in os.walk(out_dir):
        for entry in files:
            try:
                if os.path.getmtime(os.path.join(top, entry)) >= since:
                    active.add(os.path.relpath(top, out_dir).split(os.sep)[0])
            except OSError:
                pass
    active.discard('.')
    return sorted(active)


def main():
    if len(sys.argv) < 6 or sys.argv[4] != '--':
        sys.exit('usage: record.py CSV OUT_DIR INTERVAL -- COMMAND ...')
    csv_path, out_dir, interval = sys.argv[1], sys.argv[2], float(sys.argv[3])
    command = sys.argv[5:]

    start = time.time()
    process = subprocess.Popen(command)
    peak_main = (0.0, 0.0, [])
    peak_used = (0.0, 0.0)
    peak_swap = (0.0, 0.0)
    last = start
    with open(csv_path, 'w', newline='') as f:
        out = csv.writer(f)
        out.writerow(['seconds', 'main_mb', 'main_swap_mb', 'tree_mb', 'used_mb', 'swap_mb', 'largest', 'checks_writing'])
        while True:
            try:
                status = process.wait(timeout=interval)
                break
            except subprocess.TimeoutExpired:
                pass
            now = time.time()
            info = meminfo()
            main_mb = rss_mb(process.pid)
            main_swap_mb = status_mb(process.pid, 'VmSwap')
            tree = [(rss_mb(pid), name(pid)) for pid in descendants(process.pid)]
            tree_mb = main_mb + sum(mb for mb, _ in tree)
            used_mb = (info['MemTotal'] - info['MemAvailable']) / 1024.0
            swap_mb = (info['SwapTotal'] - info['SwapFree']) / 1024.0
            largest = ' '.join(f'{n}:{mb:.0f}' for mb, n in sorted(tree, reverse=True)[:3])
            checks = active_folders(out_dir, last) if os.path.isdir(out_dir) else []
            last = now
            seconds = now - start
            out.writerow([f'{seconds:.0f}', f'{main_mb:.0f}', f'{main_swap_mb:.0f}', f'{tree_mb:.0f}', f'{used_mb:.0f}', f'{swap_mb:.0f}',
                          largest, ' '.join(checks)])
            f.flush()
            if main_mb + main_swap_mb > peak_main[0]:
                peak_main = (main_mb + main_swap_mb, seconds, checks)
            if used_mb > peak_used[0]:
                peak_used = (used_mb, seconds)
            if swap_mb > peak_swap[0]:
                peak_swap = (swap_mb, seconds)

    wall = time.time() - start
    print(f'memory record: wall time {wall:.0f} s ({wall / 3600:.2f} h), command status {status}; rows in {csv_path}')
    print(f'memory record: main process peak {peak_main[0] / 1024:.1f} GB at {peak_main[1]:.0f} s, '
          f'checks writing then: {" ".join(peak_main[2]) or "none"}')
    print(f'memory record: memory in use peak {peak_used[0] / 1024:.1f} GB at {peak_used[1]:.0f} s; '
          f'swap in use peak {peak_swap[0] / 1024:.1f} GB at {peak_swap[1]:.0f} s')
    sys.exit(status)


if __name__ == '__main__':
    main()
