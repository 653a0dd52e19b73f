# ==============================================================================
# extract.tcl    Parasitics of the routed layout for the timed checks
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

require_env {CHECK_DEF LAYOUT_DB SPEF}
require_file $::env(CHECK_DEF)
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# A DEF cut short by a layout run still writing it ends without END DESIGN
set def [open $::env(CHECK_DEF)]
seek $def -200 end
set tail [read $def]
close $def
if {![string match "*END DESIGN*" $tail]} { refuse "$::env(CHECK_DEF) does not end with END DESIGN" }

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $::env(CHECK_DEF)
} error]} { refuse "layout: $error" }
set block [ord::get_db_block]
if {$block eq "NULL"} { refuse "$::env(CHECK_DEF) holds no design" }

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A net of two or more pins without wires would be timed as ideal
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] } else { incr routed }
}
figure routed_nets $routed
figure unrouted_nets [llength $unrouted]
if {[llength $unrouted]} { refuse "[llength $unrouted] nets have no wires, the first: [lindex $unrouted 0]" }

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(SPEF)
    write_db $::env(LAYOUT_DB)
} error]} { refuse "extraction: $error" }
require_file $::env(SPEF)

verdict "$routed routed nets extracted with [file tail $platform_dir]'s RC rules"
