# ==============================================================================
# outline.tcl    Frozen outline and starting utilization of the floorplan
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# The die and core must be the frozen ones to within a database unit; the
# starting utilization and the aspect are reported against their targets
foreach name {die_width die_height core_width core_height} {
    if {![info exists $name]} { refuse "the flow settings give no frozen $name" }
    set frozen_$name [set $name]
}
set outline_tolerance 0.001

require_env {CHECK_DEF}
require_file $::env(CHECK_DEF)
if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $::env(CHECK_DEF)
} error]} { refuse "floorplan: $error" }
set block [ord::get_db_block]
if {$block eq "NULL"} { refuse "$::env(CHECK_DEF) holds no design" }

if {[catch {

    # --------------------------------------------------------------------------
    # Core and die
    # --------------------------------------------------------------------------

    # The core is the extent of the rows, which the macros cut but never trim
    set rows [$block getRows]
    if {![llength $rows]} { refuse "the floorplan has no rows" }
    set box [[lindex $rows 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    foreach row $rows {
        set box [$row getBBox]
        set left   [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right  [expr {max($right, [$box xMax])}]
        set top    [expr {max($top, [$box yMax])}]
    }
    set core_width  [microns [expr {$right - $left}]]
    set core_height [microns [expr {$top - $bottom}]]
    set core_area   [expr {$core_width * $core_height}]

    set die [$block getDieArea]
    set die_width  [microns [$die dx]]
    set die_height [microns [$die dy]]

    # --------------------------------------------------------------------------
    # Cell and macro area
    # --------------------------------------------------------------------------

    # Taps and fill are physical only and were not in the netlist that set the outline
    set cells 0
    set cell_area 0.0
    set macros 0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    if {!$cells} { refuse "the floorplan holds no standard cells" }

    set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set aspect [expr {$core_width / $core_height}]
    set target_pct [expr {100.0 * $target_utilization}]

    figure die_width_um      [format %.3f $die_width]
    figure die_height_um     [format %.3f $die_height]
    figure die_area_um2      [format %.1f [expr {$die_width * $die_height}]]
    figure core_width_um     [format %.3f $core_width]
    figure core_height_um    [format %.3f $core_height]
    figure core_area_um2     [format %.1f $core_area]
    figure core_aspect       [format %.4f $aspect]
    figure cells             $cells
    figure cell_area_um2     [format %.1f $cell_area]
    figure macros            $macros
    figure macro_area_um2    [format %.1f $macro_area]
    figure tap_area_um2      [format %.1f $tap_area]
    figure utilization_pct   [format %.2f $utilization_pct]

    foreach {name measured} [list die_width $die_width die_height $die_height core_width $core_width core_height $core_height] {
        set frozen [set frozen_$name]
        if {abs($measured - $frozen) > $outline_tolerance} {
            miss [format "%s %.3f um, the frozen outline has %.3f um" [string map {_ " "} $name] $measured $frozen]
        }
    }

    # --------------------------------------------------------------------------
    # Outline record of the floorplan stage
    # --------------------------------------------------------------------------

    # The stage's record must tell the same outline, to within one site
    if {[info exists ::env(OUTLINE_RECORD)] && $::env(OUTLINE_RECORD) ne ""} {
        require_file $::env(OUTLINE_RECORD)
        set record [open $::env(OUTLINE_RECORD)]
        set recorded [dict create]
        foreach line [split [read $record] \n] {
            if {[regexp {^(\w+)\s+([-0-9.]+)\s*$} $line -> key value]} { dict set recorded $key $value }
        }
        close $record
        foreach {key measured} [list core_width_um $core_width core_height_um $core_height \
                                     die_width_um $die_width die_height_um $die_height] {
            if {![dict exists $recorded $key]} { refuse "no $key in $::env(OUTLINE_RECORD)" }
            if {abs([dict get $recorded $key] - $measured) > 0.054} {
                miss "$key is [dict get $recorded $key] in the outline record but [format %.3f $measured] in the floorplan"
            }
        }
    }

} error]} { refuse $error }

verdict [format "die %.3f x %.3f um and core %.3f x %.3f um as frozen, starting utilization %.2f%% against the %.0f%% target, core %.4f:1 against %.2f:1" \
    $die_width $die_height $core_width $core_height $utilization_pct $target_pct $aspect $target_aspect]
