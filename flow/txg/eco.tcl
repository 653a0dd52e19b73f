# ==============================================================================
# eco.tcl    Timing repair rounds of txg
# ==============================================================================

# Setup is repaired at the slow corner and hold at the fast one; the session
# holds both corners, so each repair sees its own. Sign-off's extraction read
# run R05 10 ps worse for setup than the flow did, and one pin's slew 1.4 ps
# over its limit, so each repair keeps that in hand. Since the routed stages
# read their own extraction, sign-off has read hold at most 4.2 ps worse than
# the flow (R08 and R12), and the sign-off command's closing notes report flat
# timing at a top reading a block's hold up to 6 ps worse than the block alone,
# so hold keeps 11 ps.
set setup_margin 20
set hold_margin  11
set slew_margin  10
set repair_limit 75

proc repair_block_timing {} {
    global setup_margin hold_margin slew_margin repair_limit
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_limit
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_limit
}

# ------------------------------------------------------------------------------
# Round on routed wires
# ------------------------------------------------------------------------------

# A repair after detailed routing: resize and buffer on extracted parasitics,
# legalise the moved cells, then reroute only the nets that changed. It runs
# while setup misses or hold is short of its margin.
proc repair_routed_block {rules} {
    global hold_margin
    extract_routed $rules
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= $hold_margin} { return 0 }

    global_route -start_incremental
    repair_block_timing
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::stage_dir/drc_eco.rpt
    return 1
}
