# ==============================================================================
# txg.toml    Sign-off configuration of the txg block
# ==============================================================================

include = "signoff/txg.limits.toml"
design  = "design.json"

# The constraint audit of each mode takes more than an hour on one thread at
# 128,614 cells, and the default time-out stopped both at 60 minutes
patience = 6

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/txg/synth/txg.v"
def   = "build/txg/final/txg.def"
gds   = "build/txg/final/txg.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txg_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# A used element carries only the buffer ID and the AVAIL and USED flags
[[allow]]
what   = "constant_output"
names  = [
    "m_axi_wr_awaddr[0]", "m_axi_wr_awaddr[1]", "m_axi_wr_awaddr[2]", "m_axi_wr_awaddr[3]", "m_axi_wr_wdata[0]", "m_axi_wr_wdata[1]",
    "m_axi_wr_wdata[2]", "m_axi_wr_wdata[3]", "m_axi_wr_wdata[4]", "m_axi_wr_wdata[5]", "m_axi_wr_wdata[6]", "m_axi_wr_wdata[7]",
    "m_axi_wr_wdata[8]", "m_axi_wr_wdata[9]", "m_axi_wr_wdata[10]", "m_axi_wr_wdata[11]", "m_axi_wr_wdata[12]", "m_axi_wr_wdata[13]",
    "m_axi_wr_wdata[14]", "m_axi_wr_wdata[15]", "m_axi_wr_wdata[16]", "m_axi_wr_wdata[17]", "m_axi_wr_wdata[18]", "m_axi_wr_wdata[19]",
    "m_axi_wr_wdata[20]", "m_axi_wr_wdata[21]", "m_axi_wr_wdata[22]", "m_axi_wr_wdata[23]", "m_axi_wr_wdata[24]", "m_axi_wr_wdata[25]",
    "m_axi_wr_wdata[26]", "m_axi_wr_wdata[27]", "m_axi_wr_wdata[28]", "m_axi_wr_wdata[29]", "m_axi_wr_wdata[30]", "m_axi_wr_wdata[31]",
    "m_axi_wr_wdata[32]", "m_axi_wr_wdata[33]", "m_axi_wr_wdata[34]", "m_axi_wr_wdata[35]", "m_axi_wr_wdata[36]", "m_axi_wr_wdata[37]",
    "m_axi_wr_wdata[38]", "m_axi_wr_wdata[39]", "m_axi_wr_wdata[40]", "m_axi_wr_wdata[41]", "m_axi_wr_wdata[42]", "m_axi_wr_wdata[43]",
    "m_axi_wr_wdata[44]", "m_axi_wr_wdata[45]", "m_axi_wr_wdata[46]", "m_axi_wr_wdata[47]", "m_axi_wr_wdata[48]", "m_axi_wr_wdata[49]",
    "m_axi_wr_wdata[50]", "m_axi_wr_wdata[51]", "m_axi_wr_wdata[52]", "m_axi_wr_wdata[53]", "m_axi_wr_wdata[54]", "m_axi_wr_wdata[55]",
    "m_axi_wr_wdata[56]", "m_axi_wr_wdata[57]", "m_axi_wr_wdata[58]", "m_axi_wr_wdata[59]", "m_axi_wr_wdata[60]", "m_axi_wr_wdata[61]",
    "m_axi_wr_wdata[62]", "m_axi_wr_wdata[63]", "m_axi_wr_wdata[64]", "m_axi_wr_wdata[65]", "m_axi_wr_wdata[66]", "m_axi_wr_wdata[67]",
    "m_axi_wr_wdata[68]", "m_axi_wr_wdata[69]", "m_axi_wr_wdata[70]", "m_axi_wr_wdata[71]", "m_axi_wr_wdata[72]", "m_axi_wr_wdata[73]",
    "m_axi_wr_wdata[74]", "m_axi_wr_wdata[75]", "m_axi_wr_wdata[76]", "m_axi_wr_wdata[77]", "m_axi_wr_wdata[78]", "m_axi_wr_wdata[79]",
    "m_axi_wr_wdata[80]", "m_axi_wr_wdata[81]", "m_axi_wr_wdata[82]", "m_axi_wr_wdata[83]", "m_axi_wr_wdata[84]", "m_axi_wr_wdata[85]",
    "m_axi_wr_wdata[86]", "m_axi_wr_wdata[87]", "m_axi_wr_wdata[88]", "m_axi_wr_wdata[89]", "m_axi_wr_wdata[90]", "m_axi_wr_wdata[91]",
    "m_axi_wr_wdata[92]", "m_axi_wr_wdata[93]", "m_axi_wr_wdata[94]", "m_axi_wr_wdata[95]", "m_axi_wr_wdata[112]", "m_axi_wr_wdata[113]",
    "m_axi_wr_wdata[114]", "m_axi_wr_wdata[115]", "m_axi_wr_wdata[116]", "m_axi_wr_wdata[117]", "m_axi_wr_wdata[118]", "m_axi_wr_wdata[120]",
    "m_axi_wr_wdata[121]", "m_axi_wr_wdata[122]", "m_axi_wr_wdata[123]", "m_axi_wr_wdata[124]", "m_axi_wr_wdata[125]", "m_axi_wr_wdata[126]",
]
reason = "used elements are 16-byte aligned, and their address, length and other flag bits are written as 0"

[[allow]]
what   = "unread_input"
names  = ["s_ahb_htrans[0]"]
reason = "NONSEQ and SEQ are both transfers and IDLE and BUSY both are not, so only HTRANS[1] is read"

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request_level", "u_cfg_cdc.acknowledge_level"]
reason = "four-phase request and acknowledge levels of the configuration crossing, two stages each"

[[crossing]]
scheme = "reset"
from   = ["core_reset"]
reason = "the registered core reset reaches STATUS.CORE_RESET through a synchroniser of the fabric clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.cfg_req_write", "u_ahb.cfg_req_addr", "u_ahb.cfg_req_wdata"]
to     = ["u_cfg_cdc.core_req_write", "u_cfg_cdc.core_req_addr", "u_cfg_cdc.core_req_wdata"]
reason = "the request is held from before the request level rises until the acknowledge returns, and the core captures it on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.response_rdata", "u_cfg_cdc.response_error"]
reason = "the response is held until the next request, and the fabric captures it on the synchronised acknowledge"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "txg_cfg_regs"
text   = ["end else if (!queue_in_range) begin"]
reason = "the AHB slave answers a queue number of QUEUES or more with ERROR itself, so no such address crosses to the core"

[[coverage.exclude]]
module = "txg_prefetch"
text   = ["default: begin"]
reason = "issue_state leaves reset in ISSUE_IDLE and moves only among the five named states, so no input reaches the default item"
