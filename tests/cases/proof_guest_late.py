# ==============================================================================
# proof_guest_late.py    CONTROL read misses a guest error of its clock
# ==============================================================================

import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / "txg_cfg_regs.sv"
text = path.read_text()
term = "(error_prefetch_valid && error_prefetch_queue == ctx_rd_queue)"
if text.count(term) != 1:
    sys.exit("the guest error term of the access was not found")
path.write_text(text.replace(term, "(error_prefetch_valid && 1'b0)"))
