#!/usr/bin/env python3
# ==============================================================================
# summary.py    Table of the port and R-channel counters
# ==============================================================================
#
# Usage: summary.py LOG ...   (logs of run small with the counters bound in)
#
# Exits 2 when a log has no verdict or not the three or four windows of counters
# (run small has the two-across layout as a fourth window from commit fc70496).

import re
import sys

LAYOUTS = ['one fragment', '12 + 64', '12 + 32 + 32', 'two across']
FIELDS = ['clocks_per_packet', 'port_cycles_per_packet', 'port_busy', 'r_beats_per_packet', 'r_busy']
HEADS = ['clocks', 'port cycles', 'port busy', 'R beats', 'R busy']


def parse(path):
    windows = {}
    verdict = None
    for line in open(path, errors='replace'):
        if line.startswith('BENCH PASS') or line.startswith('BENCH FAIL:'):
            verdict = line.split(':')[0].strip()
        if line.startswith('COUNTERS window='):
            fields = dict(item.split('=', 1) for item in line.split()[1:])
            windows.setdefault(int(fields.pop('window')), {}).update(fields)
    return verdict, windows


def main():
    status = 0
    print('Per packet: clocks, port cycles, R beats, read-out idle clocks and clocks waiting for landed bytes;')
    print('busy as a share of clocks; shared/writes: writes issued beside a read; desc_stall: clocks in the window')
    header = f'{"log":<16} {"layout":<13} ' + ' '.join(f'{name:>11}' for name in HEADS) + \
             f' {"shared/writes":>14} {"read-out idle":>13} {"landing wait":>12} {"desc_stall":>10}'
    print(header)
    for path in sys.argv[1:]:
        verdict, windows = parse(path)
        name = re.sub(r'.*/', '', path).replace('.log', '')
        if verdict is None or sorted(windows) not in ([1, 2, 3], [1, 2, 3, 4]):
            print(f'{name:<16} CANNOT READ: verdict {verdict}, windows {sorted(windows)}')
            status = 2
            continue
        for index, layout in enumerate(LAYOUTS[:len(windows)], start=1):
            w = windows[index]
            try:
                packets = int(w['packets'])
                row = f'{name:<16} {layout:<13} ' + ' '.join(f'{float(w[field]):>11.3f}' for field in FIELDS)
                row += f' {int(w["shared"]):>6}/{int(w["writes"]):<7}'
                row += f' {int(w["h_idle"]) / packets:>13.2f} {int(w["h_wait"]) / packets:>12.2f}'
                row += f' {int(w["desc_stall"]):>10}'
            except (KeyError, ValueError) as error:
                print(f'{name:<16} CANNOT READ: {error}')
                status = 2
                continue
            print(row)
        print(f'{name:<16} {verdict}')
    sys.exit(status)


if __name__ == '__main__':
    main()
