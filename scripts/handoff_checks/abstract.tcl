# ==============================================================================
# abstract.tcl    LEF abstract against the netlist ports and pin plan
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

require_env {HANDOFF_LEF NETLIST LAYOUT_DEF}
require_file $::env(HANDOFF_LEF)
require_file $::env(NETLIST)
require_whole_def $::env(LAYOUT_DEF)

# Planned side and layers of each port; a port takes the first side whose
# pattern it matches
set planned_sides {
    west  {ports {m_axi_rd_* m_axi_wr_*}                   layers {M4 M6}}
    east  {ports {m_axis_*}                                layers {M4 M6}}
    north {ports {db_* s_ahb_* clk rst_n hclk hresetn}     layers {M5 M7}}
    south {ports {scan_*}                                  layers {M5 M7}}
}
set tolerance_um 0.001

# ------------------------------------------------------------------------------
# Die of the layout
# ------------------------------------------------------------------------------

# Only the header is read: the outline is all that the abstract must match
set file [open $::env(LAYOUT_DEF)]
set die ""
set def_units ""
while {[gets $file line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> def_units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        break
    }
    if {[regexp {^\s*DIEAREA} $line]} { refuse "unparsed DIEAREA line in $::env(LAYOUT_DEF): $line" }
    if {[regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line]} break
}
close $file
if {$def_units eq ""} { refuse "$::env(LAYOUT_DEF) gives no UNITS DISTANCE MICRONS ahead of DIEAREA" }
if {$die eq ""} { refuse "$::env(LAYOUT_DEF) gives no rectangular DIEAREA" }
lassign $die x0 y0 x1 y1
set die_width  [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]
figure die_um [format "%.3f x %.3f" $die_width $die_height]

# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

# The header runs from the module line to the first wire; every line in it must
# be a port list entry or a port declaration
set file [open $::env(NETLIST)]
set header_ports {}
set declared {}
set ports [dict create]
set state before
set number 0
while {[gets $file line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string match //* $text]} continue
    if {$state eq "before"} {
        if {[regexp "^module\\s+$block\\s*\\((.*)$" $text -> rest]} {
            set state list
            set text $rest
        } elseif {[string match module* $text]} {
            refuse "$::env(NETLIST) line $number: a module other than $block comes first"
        } else {
            continue
        }
    }
    if {$state eq "list"} {
        set closed [regexp {\);$} $text]
        regsub {\);$} $text {} text
        foreach name [split $text ,] {
            set name [string trim $name]
            if {$name eq ""} continue
            if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} { refuse "$::env(NETLIST) line $number: unparsed port $name" }
            lappend header_ports $name
        }
        if {$closed} { set state declarations }
        continue
    }
    if {[regexp {^wire\M} $text]} break
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;$} $text -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
        lappend declared $name
        continue
    }
    refuse "$::env(NETLIST) line $number: unparsed line in the port declarations: $text"
}
close $file
if {$state ne "declarations"} { refuse "$::env(NETLIST) has no whole port list of module $block" }
if {![dict size $ports]} { refuse "$::env(NETLIST) declares no ports" }
if {[lsort $header_ports] ne [lsort -unique $declared]} { refuse "$::env(NETLIST): the port list and the declarations differ" }
figure netlist_ports [dict size $ports]

# ------------------------------------------------------------------------------
# Abstract in the router
# ------------------------------------------------------------------------------

if {[catch { read_lef $tech_lef } error]} { refuse "technology LEF: $error" }
if {[catch { read_lef $::env(HANDOFF_LEF) } error]} {
    miss "the router does not read $::env(HANDOFF_LEF): $error"
    verdict ""
}
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    miss "$::env(HANDOFF_LEF) holds no macro $block"
    verdict ""
}

if {[$master getType] ne "BLOCK"} { miss "$block is of class [$master getType], not BLOCK" }
set width  [microns [$master getWidth]]
set height [microns [$master getHeight]]
figure abstract_um [format "%.3f x %.3f" $width $height]
if {abs($width - $die_width) > $tolerance_um || abs($height - $die_height) > $tolerance_um} {
    miss [format "the abstract is %.3f x %.3f um, the die %.3f x %.3f um" $width $height $die_width $die_height]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc planned_side {name} {
    dict for {side plan} $::planned_sides {
        foreach pattern [dict get $plan ports] {
            if {[string match $pattern $name]} { return $side }
        }
    }
    return ""
}

# A pin stands on a side when one of its shapes reaches that edge of the outline
proc reaches {side box} {
    switch $side {
        west  { expr {[microns [$box xMin]] <= $::tolerance_um} }
        south { expr {[microns [$box yMin]] <= $::tolerance_um} }
        east  { expr {[microns [$box xMax]] >= $::width - $::tolerance_um} }
        north { expr {[microns [$box yMax]] >= $::height - $::tolerance_um} }
    }
}

set pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName]; continue }
    dict set pins [$mterm getName] $mterm
}
figure abstract_signal_pins [dict size $pins]
figure abstract_supply_pins "[llength $supplies] ([join $supplies {, }])"

set checked 0
set side_counts {west 0 east 0 north 0 south 0}
dict for {name direction} $ports {
    set side [planned_side $name]
    if {$side eq ""} { miss "port $name has no side in the plan"; continue }
    if {![dict exists $pins $name]} { miss "port $name has no pin in the abstract"; continue }
    set mterm [dict get $pins $name]
    if {[string tolower [$mterm getIoType]] ne $direction} {
        miss "pin $name is [string tolower [$mterm getIoType]], the port $direction"
    }
    set layers [dict get $planned_sides $side layers]
    set shapes 0
    set on_side 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} { miss "pin $name has a shape on $layer, planned [join $layers { or }] on the $side side" }
            if {[reaches $side $box]} { set on_side 1 }
            set outside [expr {max(-[microns [$box xMin]], -[microns [$box yMin]], \
                                   [microns [$box xMax]] - $width, [microns [$box yMax]] - $height)}]
            if {$outside > $tolerance_um} { miss [format "pin %s: a %s shape reaches %.3f um outside the outline" $name $layer $outside] }
        }
    }
    if {!$shapes} { miss "pin $name has no shape" } elseif {!$on_side} { miss "pin $name does not reach the $side edge" }
    dict incr side_counts $side
    incr checked
}
dict for {name mterm} $pins {
    if {![dict exists $ports $name]} { miss "pin $name of the abstract is no port of the netlist" }
}
dict for {side count} $side_counts { figure pins_$side $count }

verdict "$checked ports of the netlist are pins of a $block block of the die's size, on their planned sides and layers"
