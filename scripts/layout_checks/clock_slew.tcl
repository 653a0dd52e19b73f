# ==============================================================================
# clock_slew.tcl    Clock tree slew against the SDC's clock-path limit
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

require_env {SDC MODE CORNER CORNER_KIND}
set mode $::env(MODE)
set corner $::env(CORNER)
require_file $::env(SDC)

# ------------------------------------------------------------------------------
# Limits in the constraint files
# ------------------------------------------------------------------------------

# The text of each file is read first, so that a limit the session below
# fails to see is caught rather than passed
set written {}
set files [list $::env(SDC)]
if {[info exists ::env(SDC_FILES)]} {
    foreach file $::env(SDC_FILES) { if {[file normalize $file] ne [file normalize $::env(SDC)]} { lappend files $file } }
}
foreach file $files {
    require_file $file
    set text [open $file]
    set found 0
    foreach line [split [read $text] \n] {
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {set_max_transition} $line] && [regexp -- {-clock_path} $line]} { set found 1 }
    }
    close $text
    if {$found} { lappend written [file tail $file] }
    note "[file tail $file]: [expr {$found ? {sets a clock-path transition limit} : {no clock-path transition limit}}]"
}

# ------------------------------------------------------------------------------
# Limits in force in the mode
# ------------------------------------------------------------------------------

# Every set_max_transition of the mode is recorded as the SDC runs, so that
# variables, loops and sourced files are taken as they evaluate
set ::transition_limits {}
rename ::set_max_transition ::layout_checks_set_max_transition
proc ::set_max_transition {args} {
    lappend ::transition_limits $args
    uplevel 1 [list ::layout_checks_set_max_transition {*}$args]
}

# A limit on a clock without -data_path bounds its clock path too
proc clock_path_limits {} {
    set limits {}
    foreach call $::transition_limits {
        set value ""
        set path both
        set edges {rise fall}
        set clocks {}
        foreach word $call {
            switch -- $word {
                -clock_path { set path clock }
                -data_path  { set path data }
                -rise       { set edges rise }
                -fall       { set edges fall }
                default {
                    if {$value eq "" && [string is double -strict $word]} { set value $word; continue }
                    foreach object $word {
                        if {[string match *_p_Clock $object]} { lappend clocks [get_name $object] }
                    }
                }
            }
        }
        if {$path eq "data" || $value eq "" || ![llength $clocks]} continue
        foreach clock $clocks {
            foreach edge $edges {
                if {![dict exists $limits $clock $edge] || $value < [dict get $limits $clock $edge]} {
                    dict set limits $clock $edge $value
                }
            }
        }
    }
    return $limits
}

load_layout $::env(CORNER_KIND)
read_mode_constraints $::env(SDC)
set limits [clock_path_limits]

if {![dict size $limits]} {
    if {[file tail $::env(SDC)] in $written} { refuse "[file tail $::env(SDC)] names a clock-path limit that its session did not set" }
    figure clock_slew_limit_$mode "not limited"
    verdict "mode $mode sets no clock-path transition limit (set_max_transition -clock_path), so clock slew is not limited"
}

read_parasitics

# ------------------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------------------

# A port's pin has no net in the timing network, so it is found in the database
proc net_of {pin} {
    if {![get_property $pin is_port]} {
        set net [get_nets -quiet -of_objects $pin]
        return [expr {[llength $net] ? $net : ""}]
    }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
    set net [get_nets -quiet [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
    return [expr {[llength $net] == 1 ? $net : ""}]
}

# From each clock's sources through buffers, inverters and clock gates to the
# pins that end the tree
proc tree_pins {clock} {
    set found [dict create]
    set pending [get_property [get_clocks $clock] sources]
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name [get_full_name $pin]
        if {[dict exists $found $name]} continue
        dict set found $name $pin
        if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
            set net [net_of $pin]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_property $load direction] ne "output"} { lappend pending $load }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} { dict set found [get_full_name $port] $port }
            }
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] { lappend pending $output }
        }
    }
    return [dict values $found]
}

if {[catch {
    set worst_pct 0.0
    set over 0
    dict for {clock edges} $limits {
        set pins [tree_pins $clock]
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            foreach edge [dict keys $edges] {
                set slew [get_property $pin slew_max_$edge]
                if {![reached $slew]} continue
                if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
                set limit [dict get $edges $edge]
                if {$slew > $limit} {
                    incr over
                    if {$over <= 5} { miss [format "%s %s slew %.1f ps over the %s clock-path limit of %g ps" [get_full_name $pin] $edge $slew $clock $limit] }
                }
            }
        }
        if {[llength $pins] < 2} { refuse "clock $clock reaches no pin beyond its source" }
        set key ${clock}_${mode}_${corner}
        figure ${key}_tree_pins [llength $pins]
        figure ${key}_slew_max_ps [format %.1f $worst]
        figure ${key}_slew_limit_ps [tcl::mathfunc::min {*}[dict values $edges]]
        note "$clock in $mode at $corner: slowest edge at $worst_pin"
    }
    if {$over > 5} { note "$over pin edges over their limit in all" }
} error]} { refuse $error }

verdict "every clock tree pin of [join [dict keys $limits] {, }] meets its clock-path transition limit in mode $mode at the $corner corner"
