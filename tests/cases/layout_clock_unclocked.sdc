# ==============================================================================
# layout_clock_unclocked.sdc    Clocks of the block with an unclocked flop
# ==============================================================================

create_clock -name clk  -period 689  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
