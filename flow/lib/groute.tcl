# ==============================================================================
# groute.tcl    Global routing stage, with repair on routed estimates
# ==============================================================================

source flow/lib/common.tcl

read_stage
set ::clock_tree_built 1
read_constraints
source $block_dir/eco.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_block_timing
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute
report_paths
save_stage
