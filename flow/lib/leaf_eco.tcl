# ==============================================================================
# leaf_eco.tcl    Clock leaf repair on the routed block
# ==============================================================================

# The tree builder sizes a leaf's buffer by its load, but a leaf whose pins lie
# far apart, or that takes a macro's clock pin beside clock gates, can still
# reach a far pin with a slow edge once its wires are routed and extracted.
# Sign-off bounds the clock pin slew at the typical corner. Each round here
# finds the clock nets with a clock pin (of a register, clock gate or macro)
# over the target at the slow corner, moves the far group of their clock pins
# onto a new buffer placed among them, and routes again only the nets that
# changed.

source flow/lib/common.tcl

read_stage
set ::clock_tree_built 1
read_constraints
source $block_dir/leaves.tcl
source $block_dir/eco.tcl

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Slow leaves
# ------------------------------------------------------------------------------

proc pin_slew {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A tree cell's input is no clock pin: the pins that the tree ends on are those
# of registers, clock gates and macros
proc tree_cell {iterm} {
    string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]
}

# Clock nets driven by a cell, each with the clock pins among its loads and
# their slew, the slowest first. The slew is the larger of the loaded corners',
# the slow one's.
proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[$iterm isInputSignal] && ![tree_cell $iterm]} { lappend sinks [list [pin_slew $iterm] $iterm] }
        }
        if {$driver eq "" || ![llength $sinks]} continue
        lappend leaves [list $net $driver [lsort -real -decreasing -index 0 $sinks]]
    }
    return $leaves
}

proc worst_clock_slew {} {
    set worst 0.0
    set where ""
    foreach leaf [clock_leaves] {
        lassign [lindex [lindex $leaf 2] 0] slew iterm
        if {$slew > $worst} {
            set worst $slew
            set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    list $worst $where
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The clock pins of a slow leaf fall into two groups by place, seeded with the
# pin nearest its driver and the one farthest from it. The far group moves onto
# a new buffer at its centre, so that the long wire ends at that buffer's input
# and each group's pins are reached over short wires. A leaf of one clock pin
# gets a buffer halfway along it.
proc far_group {driver sinks} {
    set at [iterm_location $driver]
    set points {}
    foreach sink $sinks {
        set iterm [lindex $sink 1]
        lappend points [list {*}[iterm_location $iterm] $iterm]
    }
    set by_distance [lsort -real -index 0 [lmap point $points { list [distance $at $point] $point }]]
    set near [lindex $by_distance 0 1]
    set far [lindex $by_distance end 1]
    set groups {}
    for {set pass 0} {$pass < 10} {incr pass} {
        set near_group {}
        set far_group {}
        foreach point $points {
            if {[distance $point $far] < [distance $point $near]} { lappend far_group $point } else { lappend near_group $point }
        }
        set near [centroid $near_group]
        set far [centroid $far_group]
    }
    list [lmap point $far_group { lindex $point 2 }] $far
}

set split_count 0
extract_routed $rules
for {set round 1} {$round <= $leaf_rounds} {incr round} {
    set splits {}
    foreach leaf [clock_leaves] {
        lassign $leaf net driver sinks
        if {[lindex $sinks 0 0] <= $leaf_slew_target} continue
        lappend splits [list $net $driver $sinks]
    }
    if {![llength $splits]} break

    global_route -start_incremental
    set touched {}
    set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach split $splits {
        lassign $split net driver sinks
        set worst [lindex $sinks 0 0]
        if {[llength $sinks] == 1} {
            set moved [list [lindex $sinks 0 1]]
            set at [centroid [list [iterm_location $driver] [iterm_location [lindex $moved 0]]]]
        } else {
            lassign [far_group $driver $sinks] moved at
        }
        lassign $at x y
        set x [expr {$x / $units}]
        set y [expr {$y / $units}]
        set name [$net getName]
        insert_buffer -buffer_cell $leaf_split_buffer -load_pins [lmap iterm $moved { sta::db_to_sta_pin $iterm }] \
            -location [list $x $y] -buffer_name clkbuf_split_$split_count -net_name clknet_split_$split_count
        set new_net [[lindex $moved 0] getNet]
        $new_net setSigType CLOCK
        lappend touched $net $new_net
        puts [format "leaf_eco: round %d, %s: %d of its %d clock pins, the slowest at %.1f ps, onto %s at (%.2f, %.2f)" \
            $round $name [llength $moved] [llength $sinks] $worst [$new_net getName] $x $y]
        incr split_count
    }
    detailed_placement
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc_round_$round.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    extract_routed $rules
}

lassign [worst_clock_slew] worst where
puts [format "leaf_eco: %d leaves split; slowest clock pin %.1f ps at %s" $split_count $worst $where]
if {$worst > $leaf_slew_target} { puts "Warning: leaf_eco: $where reads $worst ps, over the target of $leaf_slew_target ps" }

report_stage leaf_eco
set figures [open $stage_dir/figures.txt a]
puts $figures [format "%-22s %d" clock_leaves_split $split_count]
puts $figures [format "%-22s %.1f" clock_pin_slew_slow_ps $worst]
close $figures
report_paths
save_stage
