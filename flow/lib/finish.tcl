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
foreach flavour $flavours {
    foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${size}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage finish
report_paths
save_stage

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
