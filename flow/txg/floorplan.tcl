# ==============================================================================
# floorplan.tcl    Outline, macros, pins and fences of txg
# ==============================================================================

set microns [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_dbu {value} { expr {round($value * $::microns)} }
proc snap {value step} { expr {round($value / $step) * $step} }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is the frozen one of the block's settings; the starting
# utilization that the netlist gives in it is recorded
set row_height  0.27
set site_width  0.054
set margin      $core_margin

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
if {abs($core_width + 2 * $margin - $die_width) > 0.001 || abs($core_height + 2 * $margin - $die_height) > 0.001} {
    error "the frozen core and margin do not fill the frozen die"
}
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "the frozen core is not a whole number of rows and sites"
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set record [open $stage_dir/outline.txt w]
puts $record [format "%-18s %10.1f" cell_area_um2 $cell_area]
puts $record [format "%-18s %10.1f" macro_area_um2 $macro_area]
puts $record [format "%-18s %10.3f" core_width_um $core_width]
puts $record [format "%-18s %10.3f" core_height_um $core_height]
puts $record [format "%-18s %10.3f" die_width_um $die_width]
puts $record [format "%-18s %10.3f" die_height_um $die_height]
puts $record [format "%-18s %10.1f" utilization_pct [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $record

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# fakeram_256x64 has every pin on its west edge in R0; MY turns them east.
# Stacks face each other in pairs across a channel that holds the macro
# registers and the column select, and pairs stand back to back.
set macro_master fakeram_256x64
set macro_width  16.72
set macro_height 42.0
set channel      18.0
set track_y      0.048

# Stacked macros keep ten M4 tracks apart: the pins next to a macro edge cannot
# be reached past the wide obstruction of the macro that abuts it
set stack_gap    0.48

set payload {}
set window  {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    # Bus brackets come escaped from the netlist
    if {[regexp {u_pbuf\.g_column\\?\[(\d+)\\?\]\.u_sram_(low|high)} $name -> column half]} {
        dict set payload $column $half $inst
    } elseif {[regexp {u_window\.g_bank\\?\[(\d+)\\?\]\.u_sram_(low|high)} $name -> bank half]} {
        dict set window $bank $half $inst
    } else {
        error "macro $name belongs to no planned array"
    }
}
if {[dict size $payload] != 8 || [dict size $window] != 2} { error "expected 8 payload columns and 2 window banks" }

proc place_stack {instances x y orientation} {
    foreach inst $instances {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set y [expr {$y + $::macro_height + $::stack_gap}]
    }
}

# Payload cluster in the east half, centred vertically, ahead of a stream band
# along the east edge. Columns 0 to 3 face across the west channel, 4 to 7 across
# the east one, low halves on the west side of each channel.
set stream_band   [expr {0.12 * $core_width}]
set cluster_width [expr {4 * $macro_width + 2 * $channel}]
set cluster_x     [snap [expr {$core_right - $stream_band - $cluster_width}] $site_width]
set cluster_y     [snap [expr {$core_bottom + ($core_height - 4 * $macro_height - 3 * $stack_gap) / 2}] $track_y]

foreach pair {0 1} {
    set columns [lmap step {0 1 2 3} { expr {4 * $pair + $step} }]
    set west_x [expr {$cluster_x + $pair * (2 * $macro_width + $channel)}]
    set east_x [expr {$west_x + $macro_width + $channel}]
    place_stack [lmap column $columns { dict get $payload $column low }]  $west_x $cluster_y MY
    place_stack [lmap column $columns { dict get $payload $column high }] $east_x $cluster_y R0
}

# Window store in the south-west, east of the AXI band and flush with the core
# bottom, low halves facing high halves across one channel
set axi_band [expr {0.16 * $core_width}]
set window_x [snap [expr {$core_left + $axi_band}] $site_width]
set window_y [snap $core_bottom $track_y]
if {$window_y < $core_bottom} { set window_y [expr {$window_y + $track_y}] }
place_stack [list [dict get $window 0 low]  [dict get $window 1 low]]  $window_x $window_y MY
place_stack [list [dict get $window 0 high] [dict get $window 1 high]] [expr {$window_x + $macro_width + $channel}] $window_y R0

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# The core clock enters at the middle of the north edge, above the root gates,
# on an M5 track
set clock_x [expr {[snap [expr {$die_width / 2 - 0.012}] 0.048] + 0.012}]
# The location is the pin's centre, so the pin is set half its length below the
# edge to keep it inside the die
set clock_pin_length 0.5
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$die_height - $clock_pin_length / 2}]] \
    -pin_size [list 0.024 $clock_pin_length]

# The doorbell and AHB pins take the north edge west of the clock, above the
# doorbell intake and the AHB slave
set north_west [format "top:%.2f-%.2f" $margin [expr {$clock_x - 2}]]
set edges {west left:* east right:* north $north_west south bottom:*}
dict for {side entry} $pin_sides {
    set names [port_names [dict get $entry ports]]
    set names [lsearch -all -inline -not -exact $names clk]
    set_io_pin_constraint -region [subst [dict get $edges $side]] -pin_names $names
}
place_pins -hor_layers [dict get $pin_sides west layers] -ver_layers [dict get $pin_sides north layers] \
    -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Root clock gates
# ------------------------------------------------------------------------------

# The unit gates sit in a fence under the clock pin so that the trunk to them is
# short and equal, and every unit's branch starts at the root.
set fence_width  8.64
set fence_height 2.70
set fence_x [snap [expr {$clock_x - $fence_width / 2}] $site_width]
set fence_y [snap [expr {$core_top - $fence_height - 2 * $row_height}] $row_height]

set block_db [ord::get_db_block]
set region [odb::dbRegion_create $block_db root_clock_gates]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu $fence_x] [to_dbu $fence_y] [to_dbu [expr {$fence_x + $fence_width}]] [to_dbu [expr {$fence_y + $fence_height}]]
set group [odb::dbGroup_create $region root_clock_gates]
foreach inst [$block_db getInsts] {
    if {[string match u_cg_* [$inst getName]]} { $group addInst $inst }
}
