# ==============================================================================
# txg_common.sdc    Derates, boundary loads and crossings of txg
# ==============================================================================

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The payload and window macros have a typical view only, so they take twice the
# cells' derate to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

proc inputs_of {pattern} { get_ports $pattern -filter "direction == input" }
proc outputs_of {pattern} { get_ports $pattern -filter "direction == output" }

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Registers of the given clock that receive from the other clock: the first
# stages of the synchronisers, the captured request words, and the fabric's
# transfer state and read data, which take the response and its error flag
proc crossing_registers {clock patterns} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $cell; break }
        }
    }
    return $found
}

# The handshake holds its data stable until the request has passed two stages,
# and the reset status is synchronised, so a crossing needs only a bound on its
# wire and no hold check. One core period keeps each below a sampling interval.
set core_receivers [crossing_registers clk {
    *u_cfg_cdc.u_sync_request.first_stage* *u_cfg_cdc.core_req_write* *u_cfg_cdc.core_req_addr*
    *u_cfg_cdc.core_req_wdata*
}]
set_max_delay -ignore_clock_latency 689 -from [get_clocks hclk] -to $core_receivers
set_false_path -hold -from [get_clocks hclk] -to $core_receivers

# The acknowledge, the response and the core reset status into the fabric
# domain, as above
set fabric_receivers [crossing_registers hclk {
    *u_cfg_cdc.u_sync_acknowledge.first_stage* *u_cfg_cdc.u_sync_core_reset.first_stage* *u_ahb.rdata* *u_ahb.state*
    *u_ahb.ready* *u_ahb.error*
}]
set_max_delay -ignore_clock_latency 689 -from [get_clocks clk] -to $fabric_receivers
set_false_path -hold -from [get_clocks clk] -to $fabric_receivers
