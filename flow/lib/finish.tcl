# ==============================================================================
# finish.tcl    Fill, final views and layout stream
# ==============================================================================

source flow/lib/common.tcl

read_stage
set ::clock_tree_built 1
read_constraints
source $block_dir/eco.tcl

# A fresh extraction can read the clock skew otherwise than the routing
# session did, so hold and setup are repaired once more before the fill
repair_routed_block $platform_dir/rcx_patterns.rules

set fillers {}
foreach flavour $layout_flavours {
    foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${size}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement

extract_routed $platform_dir/rcx_patterns.rules
report_stage finish
report_paths
save_stage

# ------------------------------------------------------------------------------
# Static drop at the slow corner
# ------------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
set figures [open $stage_dir/figures.txt a]
foreach net {VDD VSS} {
    with_output_to_variable report { analyze_power_grid -net $net -corner slow -source_type FULL }
    puts $report
    regexp {Percentage drop\s*:\s*([0-9.]+)} $report -> drop
    puts $figures [format "%-22s %.2f" ir_drop_${net}_pct $drop]
    if {$drop > $ir_drop_limit_pct} { puts "Warning: $net drops $drop%, over $ir_drop_limit_pct%" }
}
close $figures

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_def $final_dir/$block.def
write_verilog $final_dir/$block.v
write_sdc $final_dir/$block.sdc
set list [open $final_dir/stream_inputs.txt w]
puts $list [list $tech_lef {*}$cell_lefs {*}$macro_lefs]
puts $list $cell_layouts
puts $list $stream_technology
close $list
