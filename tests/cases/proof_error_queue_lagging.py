# ==============================================================================
# proof_error_queue_lagging.py    Guest error queue register enable inverted
# ==============================================================================

import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / "txg_frag_sched_intake.sv"
text = path.read_text()
term = "    if ((entry_take && entry_bad_write) || entry_short) begin\n      error_guest_queue <= entry_queue;"
if text.count(term) != 1:
    sys.exit("the guest error queue register was not found")
path.write_text(text.replace(term, "    if (!((entry_take && entry_bad_write) || entry_short)) begin\n"
                                   "      error_guest_queue <= entry_queue;"))
