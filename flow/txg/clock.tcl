# ==============================================================================
# clock.tcl    Clock tree settings of txg
# ==============================================================================

# Clock wires are priced as routed on M5, not by the platform's average
set_wire_rc -clock -layer M5

# LVT buffers take about 50 ps off the 400 ps tree, which the paths into the
# root clock gates need most, since the gates sit at its top
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_leaf_buffer BUFx12f_ASAP7_75t_L

# Registers on port paths must stay within 30 ps of the mean arrival
set clock_skew 30

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well before the
# flops, which costs hold buffers on every macro input. Their clock pins are
# therefore taken off before the tree and hung on the register tree after it.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        lappend detached [list $pin $net]
        $pin disconnect
    }
    return $detached
}

# Leaf nets of the tree below a root net: nets whose driver is a tree buffer and
# whose loads include a flop's clock pin
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_flop 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set drives_flop 1
            }
        }
        if {$drives_flop} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_driver_location {net} {
    set driver [net_driver $net]
    if {$driver eq ""} { return {} }
    set box [[$driver getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Worst hold slack at a macro's inputs, and worst setup slack at all its pins
proc macro_slacks {clock_pin} {
    set hold inf
    set setup inf
    foreach iterm [[$clock_pin getInst] getITerms] {
        if {$iterm eq $clock_pin || [$iterm getNet] eq "NULL"} continue
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [sta::db_to_sta_pin $iterm]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        if {[$iterm isInputSignal]} { set hold [expr {min($hold, [get_property $pin slack_min])}] }
    }
    list $hold $setup
}

# Each macro takes a leaf of its own, near its clock pin, whose driver is then
# sized for the pin's 25 fF. Macros sharing a small leaf slowed its edge to
# 236 ps, which added 50 ps to the clock-to-output of the flops beside them.
# The macros hold their inputs 50 ps past the clock at every corner. A leaf
# that feeds clock gates runs a gate and a buffer ahead of the registers behind
# them, which launch most macro inputs, and often saves their hold buffers. Of
# the six nearest leaves, the first whose hold slack at the macro's inputs
# reaches the repair margin is taken, else the one with the most. Setup at the
# macro's pins must stay above the repair margin, or at what the nearest leaf
# gives.
proc attach_macro_clocks {detached} {
    global hold_margin setup_margin
    set candidates 6
    set buffer [[ord::get_db] findMaster $::macro_leaf_buffer]
    set taken {}
    foreach entry $detached {
        lassign $entry pin root
        set inst [$pin getInst]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set leaves {}
        foreach leaf [leaf_nets $root] {
            if {$leaf in $taken} continue
            set at [net_driver_location $leaf]
            if {![llength $at]} continue
            lappend leaves [list [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}] $leaf]
        }
        if {![llength $leaves]} {
            $pin connect $root
            puts "clock: [$inst getName] on [$root getName]"
            continue
        }

        set best ""
        foreach item [lrange [lsort -real -index 0 $leaves] 0 [expr {$candidates - 1}]] {
            set leaf [lindex $item 1]
            set driver [net_driver $leaf]
            set master [[$driver getInst] getMaster]
            $pin connect $leaf
            [$driver getInst] swapMaster $buffer
            estimate_parasitics -placement
            lassign [macro_slacks $pin] hold setup
            $pin disconnect
            [$driver getInst] swapMaster $master
            if {$best eq ""} { set setup_floor [expr {min($setup, $setup_margin)}] }
            if {$setup < $setup_floor} continue
            if {$best eq "" || $hold > [lindex $best 1]} { set best [list $leaf $hold $setup] }
            if {$hold >= $hold_margin} break
        }

        lassign $best leaf hold setup
        $pin connect $leaf
        lappend taken $leaf
        [[net_driver $leaf] getInst] swapMaster $buffer
        estimate_parasitics -placement
        puts [format "clock: %s on %s, hold %.1f ps, setup %.1f ps" [$inst getName] [$leaf getName] $hold $setup]
    }
}
