# ==============================================================================
# proof_open_unchecked.py    Packet open without the enable recheck
# ==============================================================================

import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / "txg_frag_sched_intake.sv"
text = path.read_text()
term = "assign open_check = pick_valid && eligible[pick_queue] &&"
if text.count(term) != 1:
    sys.exit("the enable recheck at packet open was not found")
path.write_text(text.replace(term, "assign open_check = pick_valid && openable[pick_queue] &&"))
