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

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

# Each macro takes its own leaf, the nearest to its clock pin, whose driver is
# then sized for the pin's 25 fF. Macros sharing a small leaf slowed its edge to
# 236 ps, which added 50 ps to the clock-to-output of the flops beside them.
proc attach_macro_clocks {detached} {
    set taken {}
    foreach entry $detached {
        lassign $entry pin root
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best $root
        set best_distance inf
        foreach leaf [leaf_nets $root] {
            if {$leaf in $taken} continue
            set at [net_driver_location $leaf]
            if {![llength $at]} continue
            set distance [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
            if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
        }
        $pin connect $best
        lappend taken $best
        foreach iterm [$best getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getInst] swapMaster [[ord::get_db] findMaster $::macro_leaf_buffer] }
        }
        puts "clock: [[$pin getInst] getName] on [$best getName]"
    }
}
