# ==============================================================================
# common.tcl    Inputs, figures and verdicts of the layout checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

# Exit 0 passed, 1 failed, 2 could not run
set check_title [string toupper $::env(CHECK_NAME)]
set check_failures {}

proc report_line {text} {
    puts $text
    set file [open $::env(REPORT) a]
    puts $file $text
    close $file
}

proc refuse {text} {
    report_line "$::check_title CHECK CANNOT RUN: $text"
    exit 2
}

proc figure {key value} {
    report_line [format "%-32s %s" $key $value]
}

proc note {text} {
    report_line "note  $text"
}

proc miss {text} {
    lappend ::check_failures $text
    report_line "MISS  $text"
}

proc verdict {summary} {
    if {[llength $::check_failures]} {
        report_line "$::check_title CHECK FAILED: [llength $::check_failures] misses, the first: [lindex $::check_failures 0]"
        exit 1
    }
    report_line "$::check_title CHECK PASSED: $summary"
    exit 0
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { refuse "$name is not set" }
    }
}

proc require_file {path} {
    if {![file readable $path]} { refuse "no file $path" }
    if {[file size $path] == 0} { refuse "$path is empty" }
}

if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
    puts "$check_title CHECK CANNOT RUN: REPORT is not set"
    exit 2
}
file delete $::env(REPORT)

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

require_env {BLOCK_DIR FLOW_HOME}
if {[catch {source $::env(BLOCK_DIR)/setup.tcl} error]} { refuse "flow settings: $error" }

# Cell Liberty of every flavour at one process corner (SS, FF or TT), and the macros
source [file join [file dirname [info script]] libraries.tcl]
proc corner_libraries {kind} {
    if {[catch {corner_cell_libraries $kind} files]} { refuse $files }
    return [concat $files $::macro_libraries]
}

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Timed layout
# ------------------------------------------------------------------------------

# One corner a session: a pin's arrival and slew are then that corner's. The
# layout comes as a database written by the extraction, or as a DEF.
proc load_layout {kind} {
    global tech_lef cell_lefs macro_lefs
    if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
    if {[catch {
        foreach file [corner_libraries $kind] { read_liberty $file }
        if {[info exists ::env(LAYOUT_DB)] && $::env(LAYOUT_DB) ne ""} {
            require_file $::env(LAYOUT_DB)
            read_db $::env(LAYOUT_DB)
        } else {
            require_env {CHECK_DEF}
            require_file $::env(CHECK_DEF)
            read_lef $tech_lef
            foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
            read_def $::env(CHECK_DEF)
        }
    } error]} { refuse "layout: $error" }
    if {[ord::get_db_block] eq "NULL"} { refuse "the layout holds no design" }

    # A cell without Liberty would drop out of timing and power unseen
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
        dict set masters [$master getName] 1
    }
    foreach name [dict keys $masters] {
        if {![llength [get_lib_cells -quiet */$name]]} { refuse "no Liberty cell for $name" }
    }
}

proc read_parasitics {} {
    require_env {SPEF}
    require_file $::env(SPEF)
    if {[catch {read_spef $::env(SPEF)} error]} { refuse "parasitics: $error" }
}

proc load_timed_layout {kind} {
    load_layout $kind
    read_parasitics
}

# Port budgets stay at the ideal edge: they move no clock arrival and no slew,
# and the mean arrival of every register takes minutes on this block.
proc read_mode_constraints {sdc} {
    require_file $sdc
    set ::clock_tree_built 0
    if {[catch {read_sdc $sdc} error]} { refuse "constraints $sdc: $error" }
    if {![llength [all_clocks]]} { refuse "$sdc defines no clock" }
    set_propagated_clock [all_clocks]
}

# Clock pins of the macros, as their Liberty marks them
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        # The database keeps the brackets escaped, so the name is a literal pattern
        set cell [get_cells [$inst getName]]
        if {[llength $cell] != 1} { refuse "no single timing instance for [$inst getName]" }
        set found 0
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} { lappend pins $pin; incr found }
        }
        if {!$found} { refuse "macro [$inst getName] has no clock pin in its Liberty" }
    }
    return $pins
}

# OpenSTA gives an unreached pin an arrival of about 1e30
proc reached {time} {
    expr {[string is double -strict $time] && abs($time) < 1e9}
}
