# ==============================================================================
# clock_tree.tcl    Insertion delay and skew at register and macro pins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

require_env {SDC CORNER CORNER_KIND CLOCKS}
set corner $::env(CORNER)
load_timed_layout $::env(CORNER_KIND)
read_mode_constraints $::env(SDC)
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { refuse "the libraries do not time in picoseconds" }

# The clock section of the specification bounds neither skew nor insertion
# delay, so only a sink that no clock reaches, or reaches untimed, fails
note "clock sinks at the $corner corner ($::env(CORNER_KIND)), rising edge, with the SDC's derates"
note "txg Specification, section 7, bounds neither skew nor insertion delay: figures only"

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

if {[catch {

    # --------------------------------------------------------------------------
    # Sinks
    # --------------------------------------------------------------------------

    set sinks [dict create]
    foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] [list $pin register] }
    foreach pin [macro_clock_pins] { dict set sinks [get_full_name $pin] [list $pin macro] }
    if {![dict size $sinks]} { refuse "the layout has no register or macro clock pin" }

    foreach name $::env(CLOCKS) {
        if {![llength [get_clocks -quiet $name]]} { refuse "$::env(SDC) defines no clock $name" }
        dict set arrivals $name {register {} macro {}}
    }

    # --------------------------------------------------------------------------
    # Arrivals
    # --------------------------------------------------------------------------

    set unclocked {}
    set untimed {}
    dict for {name entry} $sinks {
        lassign $entry pin kind
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {![llength $clocks]} { lappend unclocked $name; continue }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![reached $late] || ![reached $early]} { lappend untimed $name; continue }
        foreach clock $clocks {
            if {![dict exists $arrivals $clock]} continue
            dict with arrivals $clock { lappend $kind [list $early $late $name] }
        }
    }
    figure ${corner}_clock_sinks [dict size $sinks]
    figure ${corner}_unclocked_sinks [llength $unclocked]
    figure ${corner}_untimed_sinks [llength $untimed]
    foreach name [lrange $unclocked 0 4] { miss "$name is reached by no clock" }
    foreach name [lrange $untimed 0 4] { miss "$name has no clock arrival" }
    if {[llength $unclocked] > 5 || [llength $untimed] > 5} { note "more sinks unclocked or untimed than listed" }

    # --------------------------------------------------------------------------
    # Figures of each clock
    # --------------------------------------------------------------------------

    # Insertion delay is the late arrival; skew is its spread over the clock's sinks
    foreach clock $::env(CLOCKS) {
        set registers [dict get $arrivals $clock register]
        set macros    [dict get $arrivals $clock macro]
        set all [concat $registers $macros]
        set key ${clock}_${corner}
        figure ${key}_registers [llength $registers]
        figure ${key}_macros [llength $macros]
        if {![llength $all]} { miss "clock $clock reaches no sink"; continue }

        set lates [lmap sink $all { lindex $sink 1 }]
        set earliest [lindex [lsort -real -index 0 $all] 0]
        set first [lindex [lsort -real -index 1 $all] 0]
        set last  [lindex [lsort -real -index 1 $all] end]
        figure ${key}_insertion_min_ps  [format %.1f [lindex $first 1]]
        figure ${key}_insertion_max_ps  [format %.1f [lindex $last 1]]
        figure ${key}_insertion_mean_ps [format %.1f [mean $lates]]
        figure ${key}_early_min_ps      [format %.1f [lindex $earliest 0]]
        figure ${key}_skew_ps           [format %.1f [expr {[lindex $last 1] - [lindex $first 1]}]]
        note "$clock at $corner: earliest sink [lindex $first 2], latest [lindex $last 2]"

        if {[llength $registers]} {
            set register_lates [lmap sink $registers { lindex $sink 1 }]
            figure ${key}_register_min_ps  [format %.1f [tcl::mathfunc::min {*}$register_lates]]
            figure ${key}_register_max_ps  [format %.1f [tcl::mathfunc::max {*}$register_lates]]
            figure ${key}_register_mean_ps [format %.1f [mean $register_lates]]
        }

        # A positive offset clocks the macros after the mean register
        if {[llength $macros] && [llength $registers]} {
            set macro_lates [lmap sink $macros { lindex $sink 1 }]
            figure ${key}_macro_min_ps    [format %.1f [tcl::mathfunc::min {*}$macro_lates]]
            figure ${key}_macro_max_ps    [format %.1f [tcl::mathfunc::max {*}$macro_lates]]
            figure ${key}_macro_offset_ps [format %.1f [expr {[mean $macro_lates] - [mean $register_lates]}]]
        }
    }

} error]} { refuse $error }

verdict "every one of [dict size $sinks] register and macro clock pins has a clock arrival at the $corner corner"
