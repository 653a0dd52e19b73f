#!/usr/bin/env python3
# ==============================================================================
# port_early_release.py    Bad RTL: slots freed at the cut, reads held back
# ==============================================================================
#
# Edits a copy of the RTL (the folder holding the .sv files) so that the
# read-out frees a piece's slots when it cuts the last command, not when the
# buffer takes it, and the buffer takes a read command only one clock in 512.
# Slots then come free while their reads still wait, and a later piece writes
# them first.

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])

edits = {
    'txg_frag_sched_readout.sv': [
        ('      slot_release_valid <= command_taken;', '      slot_release_valid <= piece_done;'),
        ('    if (command_taken) begin\n      slot_release_count <= command_slots;',
         '    if (piece_done) begin\n      slot_release_count <= h_slots;'),
    ],
    'txg_pbuf.sv': [
        ('  assign read_ready  = !core_reset && !write_first;',
         '  logic [8:0] read_slow;\n'
         '  always_ff @(posedge clk) read_slow <= core_reset ? 9\'d0 : read_slow + 9\'d1;\n'
         '  assign read_ready  = !core_reset && !write_first && read_slow == 9\'d0;'),
    ],
}

for name, pairs in edits.items():
    path = folder / name
    text = path.read_text()
    for old, new in pairs:
        if text.count(old) != 1:
            sys.exit(f'port_early_release: expected one match in {name} of: {old.strip()}')
        text = text.replace(old, new)
    path.write_text(text)
    print(f'port_early_release: edited {path}')
