# ==============================================================================
# block_timing.tcl    Port timing of the routed block at one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

require_env {LAYOUT_DEF SPEF MODE_SDC CORNER PORTS FIGURES LOAD_FF}
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} { refuse "unknown corner $corner" }
require_whole_def $::env(LAYOUT_DEF)
require_file $::env(SPEF)
require_file $::env(MODE_SDC)
require_file $::env(PORTS)
set load_ff $::env(LOAD_FF)
if {![string is double -strict $load_ff]} { refuse "LOAD_FF $load_ff is no number" }

# ------------------------------------------------------------------------------
# Sample ports
# ------------------------------------------------------------------------------

set samples {}
set file [open $::env(PORTS)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^\s*(\w+)\s+(\S+)\s+(\w+)\s*$} $line -> interface port clock]} {
        refuse "$::env(PORTS) line $number is not understood: $line"
    }
    lappend samples [list $interface $port $clock]
}
close $file
if {![llength $samples]} { refuse "$::env(PORTS) names no port" }

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints, one corner
# ------------------------------------------------------------------------------

set libraries [concat [cell_libraries $corner $layout_flavours] $macro_libraries]
foreach library $libraries { require_file $library }
if {[catch {
    foreach library $libraries { read_liberty $library }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $::env(LAYOUT_DEF)
    read_spef $::env(SPEF)
} error]} { refuse "layout: $error" }
if {[ord::get_db_block] eq "NULL"} { refuse "$::env(LAYOUT_DEF) holds no design" }

# A net left out of the SPEF would be timed without its wire. Drivers with no
# load have no wire to extract and are left out of the count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation \
          -> listed names partial]} {
    refuse "the parasitic annotation report is not understood: [string range [string trim $annotation] 0 200]"
}
set unannotated 0
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { refuse "unannotated driver $name is no pin of the layout" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { incr unannotated }
}
figure unannotated_unloaded_drivers [expr {$listed - $unannotated}]
figure unannotated_loaded_drivers $unannotated
figure partially_annotated_drivers $partial
if {$unannotated || $partial} { refuse "[expr {$unannotated + $partial}] loaded drivers lack parasitics in $::env(SPEF)" }

# The views are written without the boundary's driving cell, so the ports are
# timed here with ideal input transitions too
set text [read [set file [open $::env(MODE_SDC)]]]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
if {[regexp -line {^\s*set_input_transition\M} $text]} { refuse "$::env(MODE_SDC) sets input transitions" }
set sdc [file join [file dirname $::env(FIGURES)] [file rootname [file tail $::env(FIGURES)]].sdc]
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} { refuse "constraints $::env(MODE_SDC): $error" }
if {![llength [all_clocks]]} { refuse "$::env(MODE_SDC) defines no clock" }
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port budgets of zero
# ------------------------------------------------------------------------------

# Each sample port is timed from or to its clock's ideal edge, with no budget,
# so that a path's figures are those of the block alone
set inputs {}
set outputs {}
foreach sample $samples {
    lassign $sample interface name clock
    set port [get_ports -quiet $name]
    if {![llength $port]} { refuse "the layout has no port $name" }
    if {![llength [get_clocks -quiet $clock]]} { refuse "$::env(MODE_SDC) defines no clock $clock" }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        unset_input_delay $port
        set_input_delay 0 -clock $clock $port
        lappend inputs $sample
    } elseif {$direction eq "output"} {
        unset_output_delay $port
        set_output_delay 0 -clock $clock $port
        set_load $load_ff $port
        lappend outputs $sample
    } else {
        refuse "port $name is $direction"
    }
}

set figures [open $::env(FIGURES) w]
puts $figures [format "%-8s %-10s %-20s %-6s %-5s %-6s %-5s %10s %10s %10s %8s" \
                   corner interface port dir clock kind edge value_ps clock_slew data_slew load_ff]

proc seconds_to_ps {value} { expr {$value * 1e12} }

proc port_slew {port edge} {
    set slew [get_property $port slew_max_$edge]
    if {![string is double -strict $slew]} { refuse "no $edge slew at port [get_full_name $port]" }
    return $slew
}

# The clock column names the clock's port, which the model's arcs relate to
proc record {interface name direction clock kind edge value data_slew load} {
    global figures corner
    set source [get_property [get_clocks $clock] sources]
    if {[llength $source] != 1 || [get_ports -quiet [get_full_name $source]] eq ""} { refuse "clock $clock has no single port" }
    set line [format "%-8s %-10s %-20s %-6s %-5s %-6s %-5s %10s %10.2f %10.2f %8.3f" $corner $interface $name $direction \
                  [get_full_name $source] $kind $edge $value [port_slew $source rise] $data_slew $load]
    puts $figures $line
    report_line $line
}

# ------------------------------------------------------------------------------
# Setup and hold at inputs, with the block's derates
# ------------------------------------------------------------------------------

# Setup is the latest data at a register less its capture clock plus the
# library setup; hold is the latest capture clock less the earliest data plus
# the library hold. Clock uncertainty is the tile's and stays out of both.
if {[catch {
    foreach sample $inputs {
        lassign $sample interface name clock
        foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
                set value ""
                set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay \
                              -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                foreach end $ends {
                    if {![$end is_check] || [$end is_path_delay]} continue
                    if {[get_name [$end target_clk]] ne $clock} continue
                    set arrival [seconds_to_ps [$end data_arrival_time]]
                    set latency [seconds_to_ps [$end target_clk_delay]]
                    set margin  [seconds_to_ps [$end margin]]
                    set this [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                    if {$value eq "" || $this > $value} { set value $this }
                }
                set value [expr {$value eq "" ? "none" : [format %.2f $value]}]
                record $interface $name input $clock $kind $edge $value [port_slew [get_ports $name] $edge] 0
            }
        }
    }
} error]} { refuse "input timing: $error" }

# ------------------------------------------------------------------------------
# Clock to output, without derates
# ------------------------------------------------------------------------------

# The model's delay arcs leave out the block's derates, which the tile applies
# to them as to any cell; the block is timed here the same way
unset_timing_derate
if {[catch {
    foreach sample $outputs {
        lassign $sample interface name clock
        foreach edge {rise fall} {
            foreach {kind delay} {late max early min} {
                set value ""
                set ends [find_timing_paths -${edge}_to [get_ports $name] -path_delay $delay -group_path_count 10]
                foreach end $ends {
                    if {![$end is_output_delay]} continue
                    if {[get_name [$end target_clk]] ne $clock} continue
                    set this [seconds_to_ps [$end data_arrival_time]]
                    if {$value eq "" || ($kind eq "late" ? $this > $value : $this < $value)} { set value $this }
                }
                set value [expr {$value eq "" ? "none" : [format %.2f $value]}]
                record $interface $name output $clock $kind $edge $value 0 $load_ff
            }
        }
    }
} error]} { refuse "output timing: $error" }

close $figures
report_line "$check_title CHECK PASSED: [llength $inputs] inputs and [llength $outputs] outputs timed at the $corner corner"
exit 0
