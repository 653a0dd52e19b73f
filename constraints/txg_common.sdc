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

# First stages of the reset synchronisers and the receiving side of the
# configuration handshake, clocked by the given clock
proc crossing_registers {clock} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        set name [get_full_name $cell]
        if {[string match *u_cfg_cdc* $name] || [string match *u_sync* $name]} { lappend found $cell }
    }
    return $found
}

# The handshake holds its data stable until the request has passed two stages,
# and the reset status is synchronised, so a crossing needs only a bound on its
# wire and no hold check. One core period keeps each below a sampling interval.
set_max_delay -ignore_clock_latency 689 -from [get_clocks hclk] -to [crossing_registers clk]
set_false_path -hold -from [get_clocks hclk] -to [crossing_registers clk]

# The acknowledge and the core reset status into the fabric domain, as above
set_max_delay -ignore_clock_latency 689 -from [get_clocks clk] -to [crossing_registers hclk]
set_false_path -hold -from [get_clocks clk] -to [crossing_registers hclk]
