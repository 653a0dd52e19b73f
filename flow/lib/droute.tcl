# ==============================================================================
# droute.tcl    Detailed routing stage
# ==============================================================================

source flow/lib/common.tcl

read_stage
set ::clock_tree_built 1
read_constraints
source $block_dir/eco.tcl

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
repair_routed_block $platform_dir/rcx_patterns.rules

extract_routed $platform_dir/rcx_patterns.rules
report_stage droute
report_paths
save_stage def
