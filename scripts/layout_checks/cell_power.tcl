# ==============================================================================
# cell_power.tcl    Standard-cell power of one window at one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

require_env {SDC ACTIVITY RUN CORNER CORNER_KIND LAYOUT_DB}
set run $::env(RUN)
set corner $::env(CORNER)
set saif $::env(ACTIVITY)/$run.saif
require_file $saif

load_timed_layout $::env(CORNER_KIND)
read_mode_constraints $::env(SDC)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# Errors inside with_output_to_variable are swallowed, so the read stands alone
if {[catch {read_saif -scope txg_tb/dut $saif} error]} { refuse "activity of $run: $error" }
if {[catch {with_output_to_variable annotation { report_activity_annotation }} error]} { refuse "annotation: $error" }
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    refuse "unreadable annotation report of $run"
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
figure ${run}_annotated_pins_pct [format %.2f $share]
if {$share < 99.0} { refuse [format "only %.2f%% of the pins take the activity of $run" $share] }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Standard-cell power is the total less the macros and pads
if {[catch {with_output_to_variable text { report_power -digits 5 }} error]} { refuse "power: $error" }
set groups {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
            -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} { refuse "no $group row in the power report" }
    foreach value [dict get $groups $group] {
        if {![string is double -strict $value]} { refuse "unreadable power report: $value" }
    }
}
proc cells_only {column} {
    global groups
    expr {[lindex [dict get $groups Total] $column] - [lindex [dict get $groups Macro] $column] - [lindex [dict get $groups Pad] $column]}
}
set cells [cells_only 3]
figure ${run}_cell_power_${corner}_mw    [format %.4f [expr {1e3 * $cells}]]
figure ${run}_cell_leakage_${corner}_mw  [format %.4f [expr {1e3 * [cells_only 2]}]]
figure ${run}_clock_power_${corner}_mw   [format %.4f [expr {1e3 * [lindex [dict get $groups Clock] 3]}]]
figure ${run}_macro_power_${corner}_mw   [format %.4f [expr {1e3 * [lindex [dict get $groups Macro] 3]}]]
if {$cells <= 0.0} { refuse "no standard-cell power in $run" }

verdict [format "%s at the %s corner (%s): %.4f mW in the standard cells" $run $corner $::env(CORNER_KIND) [expr {1e3 * $cells}]]
