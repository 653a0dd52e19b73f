#!/usr/bin/env python3
# ==============================================================================
# window_write_wins.py    Trial: a held window write wins its bank
# ==============================================================================
#
# Edits a copy of the RTL, given as the folder that holds txg_window.sv, so that
# an entry waiting in a bank's hold register takes that bank ahead of a pop: the
# pop of an entry on that bank waits a clock.

import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / 'txg_window.sv'
text = path.read_text()

edits = [
    ('  logic [WINDOW_SLOT_BITS-1:0] pop_slot;\n',
     '  logic [WINDOW_SLOT_BITS-1:0] pop_slot;\n  logic [1:0]                  hold_valid;\n'),
    ('  logic [BANKS-1:0]         hold_valid;\n', ''),
    ('  assign pop_ready = filled[pop_queue];',
     '  assign pop_ready = filled[pop_queue] && !hold_valid[head[pop_queue][0]];'),
    ("      popped  = pop_valid && pop_queue == QUEUE_BITS'(q) && filled[q];",
     "      popped  = pop_fire && pop_queue == QUEUE_BITS'(q);"),
]

for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f'window_write_wins: expected one match of: {old.strip()}')
    text = text.replace(old, new)

path.write_text(text)
print(f'window_write_wins: edited {path}')
