#!/usr/bin/env python3
# ==============================================================================
# indirect_split_table.py    Bench copy whose indirect tables cross 4 KB
# ==============================================================================

import pathlib
import sys

# A table that crosses a 4 KB boundary is read in two pieces, which costs its
# queue another host round trip, so run indirect must fail its rate
path = pathlib.Path(sys.argv[1]) / "txg_bench_pkg.sv"
text = path.read_text()
old = "layout.table_offset = 64 * $urandom_range(0, 63);"
if text.count(old) != 1:
    sys.exit(f"{path}: the indirect table offset is not found once")
path.write_text(text.replace(old, "layout.table_offset = 4096 - 32;"))
