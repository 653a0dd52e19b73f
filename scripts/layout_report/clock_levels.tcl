# ==============================================================================
# clock_levels.tcl    Clock insertion delay by level of the tree
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

require_env {STAGE_DB STAGE_NAME CLOCKS SDC CORNER}
load_stage $::env(STAGE_DB) $::env(CORNER)
set block [ord::get_db_block]

require_file $::env(SDC)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} error]} { give_up "constraints $::env(SDC): $error" }
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    require_file $::env(SPEF)
    if {[catch {read_spef $::env(SPEF)} error]} { give_up "parasitics: $error" }
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
trace_clock_network $::env(CLOCKS)

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Midway between the early and the late arrival of the edge that reaches the
# sinks as a rising one, as the port budgets take it
proc arrival {iterm inverted} {
    set pin [sta::db_to_sta_pin $iterm]
    set edge [expr {$inverted ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e9} {
            give_up "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [expr {($early + $late) / 2.0}]
}

proc port_arrival {bterm} {
    set port [get_ports [$bterm getName]]
    set early [get_property $port arrival_min_rise]
    set late  [get_property $port arrival_max_rise]
    if {![string is double -strict $early] || abs($early) > 1e9} { give_up "no clock arrival at port [$bterm getName]" }
    return [expr {($early + $late) / 2.0}]
}

# The cell that drives a clock net, or the port, with the inversions above it
proc clock_driver {net} {
    if {[llength [$net getBTerms]]} { return [list port [lindex [$net getBTerms] 0]] }
    set driver [net_driver $net]
    if {$driver eq ""} { give_up "clock net [$net getName] has no driver" }
    return [list cell $driver]
}

# A net driven by a clock port or by a cell of the traced tree
proc on_clock_network {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::env(CLOCKS)} { return 1 }
    }
    set driver [net_driver $net]
    expr {$driver ne "" && [info exists ::clock_cells([[$driver getInst] getName])]}
}

# Each stage of the path from the port: the group of the cell, and the time
# from the previous cell's output to its own. The group names the cell kind
# and the number of gates above it.
proc path_stages {sink} {
    global clock_cells
    set chain {}
    set net [$sink getNet]
    while {1} {
        lassign [clock_driver $net] kind object
        if {$kind eq "port"} break
        set inst [$object getInst]
        if {![info exists clock_cells([$inst getName])]} {
            give_up "[$inst getName] drives a clock net off the traced tree"
        }
        set chain [linsert $chain 0 $object]
        set clock_inputs [lmap input [input_iterms $inst] {
            if {![on_clock_network [$input getNet]]} continue
            set input
        }]
        if {[llength $clock_inputs] != 1} { give_up "[$inst getName] has [llength $clock_inputs] clock inputs" }
        set net [[lindex $clock_inputs 0] getNet]
    }
    set previous [port_arrival $object]
    set inverted 0
    set stages {}
    foreach out $chain {
        set inst [$out getInst]
        lassign $::clock_cells([$inst getName]) port kind level
        if {[liberty_kind [$inst getMaster]] eq "buffer" && [get_property [liberty_cell [$inst getMaster]] is_inverter]} {
            set inverted [expr {!$inverted}]
        }
        set time [arrival $out $inverted]
        lappend stages [list $kind:$level [expr {$time - $previous}]]
        set previous $time
    }
    lappend stages [list wire [expr {[arrival $sink $inverted] - $previous}]]
    return $stages
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set output [open $::env(OUTPUT) w]
puts $output "stage\t$::env(STAGE_NAME)\t$::env(CORNER)\t$parasitics"
set sinks 0
foreach name [array names clock_cells] {
    set inst [$block findInst $name]
    foreach out [output_iterms $inst] {
        foreach load [net_loads [$out getNet]] {
            set target [$load getInst]
            if {[info exists clock_cells([$target getName])]} continue
            set master [$target getMaster]
            if {[$master isBlock]} {
                set kind macro
            } elseif {[liberty_kind $master] eq "logic" && [get_property [liberty_cell $master] is_sequential]} {
                set kind register
            } else {
                give_up "clock reaches [$target getName]/[[$load getMTerm] getName], neither register nor macro"
            }
            set port [lindex $clock_cells($name) 0]
            set parts [lmap stage [path_stages $load] { format %s=%.2f {*}$stage }]
            puts $output "sink\t$port\t$kind\t[$target getName]/[[$load getMTerm] getName]\t[join $parts { }]"
            incr sinks
        }
    }
}
puts $output "end\t$sinks"
close $output
