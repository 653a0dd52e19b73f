# ==============================================================================
# layout_clock_slew.sdc    Functional mode with a clock slew limit none meets
# ==============================================================================

source constraints/txg_func.sdc

set clock_slew_limit 5
set_max_transition -clock_path $clock_slew_limit [get_clocks {clk hclk}]
