#!/usr/bin/env python3
# ==============================================================================
# port_shared_column.py    Buffer copy whose write ignores a read's columns
# ==============================================================================

import pathlib
import sys

# With the block removed, a write is issued beside a read that holds one of its
# columns, and the read takes that column's pins
path = pathlib.Path(sys.argv[1]) / "txg_pbuf.sv"
text = path.read_text()
old = "assign write_blocked = read_go && |(read_columns & write_columns);"
if text.count(old) != 1:
    sys.exit(f"{path}: the write's block on a column meet is not found once")
path.write_text(text.replace(old, "assign write_blocked = 1'b0;"))
