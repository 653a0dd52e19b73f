# ==============================================================================
# txg_func.sdc    Functional mode constraints of txg
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period  689
set hclk_period 2500

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] txg_common.sdc]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# AXI4 read and write masters
set_input_delay  {*}$core -max 310 [inputs_of m_axi_*]
set_input_delay  {*}$core -min 0   [inputs_of m_axi_*]
set_output_delay {*}$core -max 310 [outputs_of m_axi_*]
set_output_delay {*}$core -min 0   [outputs_of m_axi_*]

# AXI4-Stream master
set_input_delay  {*}$core -max 240 [inputs_of m_axis_*]
set_input_delay  {*}$core -min 0   [inputs_of m_axis_*]
set_output_delay {*}$core -max 240 [outputs_of m_axis_*]
set_output_delay {*}$core -min 0   [outputs_of m_axis_*]

# Doorbell
set_input_delay  {*}$core -max 380 [inputs_of db_*]
set_input_delay  {*}$core -min 0   [inputs_of db_*]
set_output_delay {*}$core -max 380 [outputs_of db_*]
set_output_delay {*}$core -min 0   [outputs_of db_*]

# AHB-Lite slave
set_input_delay  {*}$fabric -max 1250 [inputs_of s_ahb_*]
set_input_delay  {*}$fabric -min 0    [inputs_of s_ahb_*]
set_output_delay {*}$fabric -max 1250 [outputs_of s_ahb_*]
set_output_delay {*}$fabric -min 0    [outputs_of s_ahb_*]

# Resets
set_input_delay  {*}$core   -max [expr {$clk_period / 2.0}]  [get_ports rst_n]
set_input_delay  {*}$core   -min 0                           [get_ports rst_n]
set_input_delay  {*}$fabric -max [expr {$hclk_period / 2.0}] [get_ports hresetn]
set_input_delay  {*}$fabric -min 0                           [get_ports hresetn]

# Scan, chain 15 on the fabric clock
set core_scan_in   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core   -max [expr {$clk_period / 2.0}]  $core_scan_in
set_input_delay  {*}$core   -min 0                           $core_scan_in
set_output_delay {*}$core   -max [expr {$clk_period / 2.0}]  $core_scan_out
set_output_delay {*}$core   -min 0                           $core_scan_out
set_input_delay  {*}$fabric -max [expr {$hclk_period / 2.0}] [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0                           [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max [expr {$hclk_period / 2.0}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0                           [get_ports {scan_out[15]}]
