#!/usr/bin/env python3
# ==============================================================================
# port_early_landing.py    Bad RTL: landing reported in the write's own cycle
# ==============================================================================
#
# Edits a copy of the RTL (the folder holding txg_pbuf.sv) so that the buffer
# reports a write as landed in the cycle it is issued, a clock early. The
# read-out can then read a slot two cycles after its write.

import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / 'txg_pbuf.sv'
text = path.read_text()

old = """  always_ff @(posedge clk) begin
    if (core_reset) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      landed_tag   <= first_tag;
      landed_beats <= pair ? 2'd2 : 2'd1;
      landed_error <= first_error || (pair && partner_error);
    end
  end
"""
new = """  assign landed_valid = !core_reset && write_go;
  assign landed_tag   = first_tag;
  assign landed_beats = pair ? 2'd2 : 2'd1;
  assign landed_error = first_error || (pair && partner_error);
"""

if text.count(old) != 1:
    sys.exit('port_early_landing: the landed register block was not found once')
path.write_text(text.replace(old, new))
print(f'port_early_landing: edited {path}')
