# ==============================================================================
# floorplan.tcl    Floorplan stage: outline, macros, pins, taps, grid
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

read_platform
read_verilog $::env(NETLIST)
link_design $block
refuse_withdrawn [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Ahead of the constraints, which would lose the flops made anew
swap_scan_flops scan_en
open_gates_in_shift scan_en
read_constraints

# ------------------------------------------------------------------------------
# Outline, macros, pins
# ------------------------------------------------------------------------------

source $block_dir/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Taps and grid
# ------------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
source $block_dir/power.tcl

report_stage floorplan 0
save_stage def
