# ==============================================================================
# gate_held_open.py    Read master clock enable held on, for the gate check
# ==============================================================================

import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / "txg_rd_master.sv"
text = path.read_text()
line = "  assign clock_enable = outstanding != '0\n"
if text.count(line) != 1:
    sys.exit("the clock enable of the read master was not found")
path.write_text(text.replace(line, "  assign clock_enable = 1'b1\n"))
