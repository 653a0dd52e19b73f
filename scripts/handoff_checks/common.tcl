# ==============================================================================
# common.tcl    Verdicts and inputs of the hand-off view checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

# Exit 0 passed, 1 failed, 2 could not run
if {![info exists ::env(CHECK_NAME)] || $::env(CHECK_NAME) eq ""} {
    puts "HANDOFF CHECK CANNOT RUN: CHECK_NAME is not set"
    exit 2
}
set check_title [string toupper $::env(CHECK_NAME)]
set check_failures {}

proc report_line {text} {
    puts $text
    if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
        set file [open $::env(REPORT) a]
        puts $file $text
        close $file
    }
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

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} { file delete $::env(REPORT) }

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

require_env {BLOCK_DIR FLOW_HOME}
if {[catch {source $::env(BLOCK_DIR)/setup.tcl} error]} { refuse "flow settings: $error" }
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# A DEF cut short by a run still writing it ends without END DESIGN
proc require_whole_def {path} {
    require_file $path
    set file [open $path]
    seek $file [expr {max(0, [file size $path] - 200)}]
    set tail [read $file]
    close $file
    if {![string match "*END DESIGN*" $tail]} { refuse "$path does not end with END DESIGN" }
}
