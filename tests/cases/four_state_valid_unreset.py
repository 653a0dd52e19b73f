# ==============================================================================
# four_state_valid_unreset.py    Used writer with AW valid left unreset
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The reset branch of the AW and W registers loses its address_valid line,
# so m_axi_wr_awvalid is unknown once the port enable rises
pattern = re.compile(r"(if \(core_reset\) begin\n)(\s*address_valid\s*<=\s*1'b0;\n)(\s*data_valid\s*<=)")
text, count = pattern.subn(r"\1\3", text)
if count != 1:
    sys.exit(f"four_state_valid_unreset: {count} resets of address_valid found in {source}, 1 expected")

open(target, "w").write(text)
print("four_state_valid_unreset: address_valid of the used writer has no reset")
