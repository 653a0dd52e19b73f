# ==============================================================================
# handoff.tcl    Views of the routed block for the tile
# ==============================================================================

source flow/lib/common.tcl

set view      $::env(VIEW)
set out_dir   $::env(HANDOFF_DIR)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# ------------------------------------------------------------------------------
# One corner a session
# ------------------------------------------------------------------------------

# With several corners loaded, a timing model took the slow clock-to-output at
# the fast corner too, which hides hold misses at the tile
define_corners $corner
read_lef [router_tech_lef $tech_lef]
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach file [cell_libraries $corner $layout_flavours] { read_liberty $file }
foreach file $macro_libraries { read_liberty $file }
read_db $::env(PREVIOUS)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timing model is written without the boundary's driving cell, which would
# otherwise add its delay to every arc of the model
set sdc_dir [file join $stage_dir sdc_$view]
file mkdir $sdc_dir
foreach sdc [glob constraints/*.sdc] {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {$view eq "model"} { regsub -all -line {^set_driving_cell .*$} $text {} text }
    set file [open [file join $sdc_dir [file tail $sdc]] w]
    puts -nonewline $file $text
    close $file
}
set ::clock_tree_built 1
read_sdc [file join $sdc_dir ${block}_$mode.sdc]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Each logical array with the macros that hold it, their bits, places and
# orientations
proc write_macro_map {file_name} {
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[regexp {u_pbuf\.g_column\\?\[(\d+)\\?\]\.u_sram_(low|high)} $name -> column half]} {
            set array "payload buffer, column $column"
            set bits [expr {$half eq "low" ? "63:0" : "127:64"}]
        } elseif {[regexp {u_window\.g_bank\\?\[(\d+)\\?\]\.u_sram_(low|high)} $name -> bank half]} {
            set array "window store, bank $bank"
            set bits [expr {$half eq "low" ? "63:0" : "127:64"}]
        } else {
            error "macro $name belongs to no logical array"
        }
        lassign [$inst getLocation] x y
        lappend rows [list $array $bits $name [$inst getOrient] [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
    }
    set file [open $file_name w]
    puts $file [format "%-28s %-8s %-8s %9s %9s  %s" array bits orient x_um y_um instance]
    foreach row [lsort -dictionary -index 0 $rows] {
        lassign $row array bits name orient x y
        puts $file [format "%-28s %-8s %-8s %9.3f %9.3f  %s" $array $bits $orient $x $y $name]
    }
    close $file
}

switch $view {
    model { write_timing_model -library_name ${block}_$corner $out_dir/${block}_$corner.lib }
    sdc   { write_sdc $out_dir/${block}_$mode.sdc }
    lef   { write_abstract_lef $out_dir/$block.lef }
    map   { write_macro_map $out_dir/${block}_macros.txt }
    default { error "unknown view $view" }
}
