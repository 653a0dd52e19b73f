# ==============================================================================
# power_shares.tcl    Standard-cell power of one window by clock group
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

require_env {SDC ACTIVITY RUN CORNER CORNER_KIND LAYOUT_DB}
set run $::env(RUN)
set corner $::env(CORNER)
set saif $::env(ACTIVITY)/$run.saif
set windows_file $::env(ACTIVITY)/windows.txt
require_file $saif
require_file $windows_file
set file [open $windows_file]
set windows [read $file]
close $file

load_timed_layout $::env(CORNER_KIND)
read_mode_constraints $::env(SDC)

if {[catch {read_saif -scope txg_tb/dut $saif} error]} { refuse "activity of $run: $error" }
if {[catch {with_output_to_variable annotation { report_activity_annotation }} error]} { refuse "annotation: $error" }
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    refuse "unreadable annotation report of $run"
}
if {$annotated < 0.99 * ($annotated + $unannotated)} { refuse "only $annotated of [expr {$annotated + $unannotated}] pins take the activity of $run" }

# ------------------------------------------------------------------------------
# Groups of the power report
# ------------------------------------------------------------------------------

if {[catch {with_output_to_variable text { report_power -digits 6 }} error]} { refuse "power: $error" }
set reported {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set reported $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $reported $group] || ![string is double -strict [dict get $reported $group]]} {
        refuse "no readable $group row in the power report"
    }
}

# ------------------------------------------------------------------------------
# Clock source of each flop
# ------------------------------------------------------------------------------

proc is_gate {master} { string match ICG* $master }
proc is_flop {master} { regexp {^(SDF|DFF|DHL|DLL)} $master }
proc is_tree_cell {master} { regexp {^(BUF|INV|HB\d)} $master }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Gates between a clock net and its port, nearest first, and the port. A net
# that the walk cannot explain stops the check.
proc clock_source {net} {
    global source_of
    set name [$net getName]
    if {[info exists source_of($name)]} { return $source_of($name) }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports] != 1} { refuse "clock net $name has neither a driving cell nor one port" }
        set found [list {} [[lindex $ports 0] getName]]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_gate $master]} {
            set input [$inst findITerm CLK]
        } elseif {[is_tree_cell $master]} {
            set input [$inst findITerm A]
        } else {
            refuse "clock net $name is driven by [$inst getName] ($master), neither a gate nor a tree cell"
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { refuse "[$inst getName] on clock net $name has no clock input" }
        lassign [clock_source [$input getNet]] gates port
        if {[is_gate $master]} { set gates [linsert $gates 0 [$inst getName]] }
        set found [list $gates $port]
    }
    set source_of($name) $found
    return $found
}

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

# Groups: the clock tree (buffers and gates whose outputs are all clocks), flops
# with no gate above them, flops behind a gate, and all other cells
set scene [sta::cmd_scene]
foreach group {tree free_flops gated_flops other} {
    dict set power $group {0.0 0.0}
}
set counts [dict create free_flops 0 gated_flops 0 free_clocked 0 gated_clocked 0 tree 0]
set clocked_list {}

foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[get_lib_cells -quiet -of_objects $cell] eq ""} continue
    set master [[$inst getMaster] getName]
    lassign [sta::instance_power $cell $scene] internal switching leakage total

    set outputs 0
    set clock_outputs 0
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::pin_direction $pin] eq "output"} {
            incr outputs
            if {[sta::is_clock $pin]} { incr clock_outputs }
        } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
            set clock_pin $pin
        }
    }

    if {$outputs && $clock_outputs == $outputs} {
        set group tree
        dict incr counts tree
    } elseif {[is_flop $master]} {
        if {$clock_pin eq ""} { refuse "flop [$inst getName] has no clock pin" }
        set clock_iterm [sta::sta_to_db_pin $clock_pin]
        if {[$clock_iterm getNet] eq "NULL"} { refuse "flop [$inst getName] has no clock" }
        lassign [clock_source [$clock_iterm getNet]] gates port
        set group [expr {[llength $gates] ? "gated_flops" : "free_flops"}]
        dict incr counts $group
        set density [lindex [get_property $clock_pin activity] 0]
        if {![string is double -strict $density]} { refuse "no activity on the clock of [$inst getName]" }
        if {$density > 0} {
            dict incr counts [expr {[llength $gates] ? "gated_clocked" : "free_clocked"}]
            lappend clocked_list [list [string map {\\ {}} [$inst getName]] $port [string map {\\ {}} $gates]]
        }
    } elseif {[is_gate $master] || $clock_pin ne ""} {
        refuse "[$inst getName] ($master) takes a clock but is neither a flop nor in the clock tree"
    } else {
        set group other
    }
    lassign [dict get $power $group] sum_total sum_leakage
    dict set power $group [list [expr {$sum_total + $total}] [expr {$sum_leakage + $leakage}]]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set cells [expr {[dict get $reported Total] - [dict get $reported Macro] - [dict get $reported Pad]}]
if {$cells <= 0.0} { refuse "no standard-cell power in $run" }
set summed 0.0
set leakage 0.0
foreach group {tree free_flops gated_flops other} {
    lassign [dict get $power $group] total group_leakage
    set summed [expr {$summed + $total}]
    set leakage [expr {$leakage + $group_leakage}]
    figure ${run}_${group}_${corner}_mw [format %.4f [expr {1e3 * $total}]]
    figure ${run}_${group}_${corner}_pct [format %.2f [expr {100.0 * $total / $cells}]]
    figure ${run}_${group}_leakage_${corner}_mw [format %.4f [expr {1e3 * $group_leakage}]]
}
figure ${run}_cell_power_${corner}_mw [format %.4f [expr {1e3 * $cells}]]
figure ${run}_leakage_${corner}_mw [format %.4f [expr {1e3 * $leakage}]]
figure ${run}_leakage_${corner}_pct [format %.2f [expr {100.0 * $leakage / $cells}]]
dict for {key value} $counts {
    figure ${run}_${key}_count $value
}

# The groups must add up to the report's own rows
proc agree {label ours theirs} {
    if {abs($ours - $theirs) > 0.001 * abs($theirs) + 1e-9} {
        miss [format "%s: %.6f mW by instance, %.6f mW in the power report" $label [expr {1e3 * $ours}] [expr {1e3 * $theirs}]]
    }
}
agree "standard cells" $summed $cells
agree "clock tree" [lindex [dict get $power tree] 0] [dict get $reported Clock]
agree "flops" [expr {[lindex [dict get $power free_flops] 0] + [lindex [dict get $power gated_flops] 0]}] [dict get $reported Sequential]

# The simulation counted the clocked flops of each window from its own netlist
set clocked_count [expr {[dict get $counts free_clocked] + [dict get $counts gated_clocked]}]
if {![regexp -line "^${run}_clocked_flops\\s+(\\d+)\\s*\$" $windows -> simulated]} { refuse "no ${run}_clocked_flops in $windows_file" }
if {$clocked_count != $simulated} { miss "$clocked_count flops clocked in $run by the power annotation, $simulated in the simulation" }

# Flops clocked in the window, with the gates above them
set list_file [open $::env(ACTIVITY)/clocked_flops_${run}_${corner}.txt w]
puts $list_file [format "%-60s %-6s %s" flop port gates]
foreach entry [lsort -index 0 $clocked_list] {
    lassign $entry name port gates
    puts $list_file [format "%-60s %-6s %s" $name $port [expr {[llength $gates] ? [join $gates " "] : "none"}]]
}
close $list_file

verdict [format "%s at the %s corner (%s): %.4f mW in the standard cells, %d flops clocked" $run $corner \
    $::env(CORNER_KIND) [expr {1e3 * $cells}] $clocked_count]
