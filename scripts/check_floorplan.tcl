# ==============================================================================
# check_floorplan.tcl    Floorplan and scan checks on a placed DEF
# ==============================================================================

set failures 0
proc miss {text} { global failures; incr failures; puts "MISS  $text" }
proc pass {text} { puts "ok    $text" }
proc refuse {text} { puts "CANNOT CHECK  $text"; exit 2 }

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CHECK_DEF BLOCK_DIR LIMITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { refuse "$name is not set" }
}
if {![file readable $::env(CHECK_DEF)]} { refuse "no DEF at $::env(CHECK_DEF)" }
if {[catch {source $::env(BLOCK_DIR)/setup.tcl} error]} { refuse "flow settings: $error" }

# The withdrawn macro's view is read too, so that its presence is named
if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach name $withdrawn_macros { read_lef $lef_dir/$name.lef }
    read_def $::env(CHECK_DEF)
} error]} { refuse "layout: $error" }

set block [ord::get_db_block]
if {$block eq "NULL"} { refuse "the DEF holds no design" }
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::microns} }

set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]} { refuse "no routing top_layer in $::env(LIMITS)" }
if {![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer]} { refuse "no top_supply_layer in $::env(LIMITS)" }

proc level {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { refuse "no layer $layer_name" }
    return [$layer getRoutingLevel]
}

# Any fault of reading below is a failed check, not a pass
if {[catch {

    # ------------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------------

    set macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $withdrawn_macros} { miss "withdrawn macro $master at [$inst getName]" }
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {![llength $macros]} { miss "no macros" }

    # fakeram pins lie on the west edge in R0 and on the east edge when mirrored
    proc pin_side {inst} {
        switch [$inst getOrient] {
            R0 - MX { return west }
            MY - R180 { return east }
            default { return other }
        }
    }

    set core [$block getCoreArea]
    set before $failures
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "$name is not fixed" }
        set side [pin_side $inst]
        if {$side eq "other"} { miss "$name is turned [$inst getOrient], pins face no channel"; continue }

        # The channel in front of the pins runs to the nearest macro that overlaps in y
        set channel_end [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
        set facing ""
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {$side eq "west" && [$other_box xMax] <= [$box xMin] && [$other_box xMax] > $channel_end} {
                set channel_end [$other_box xMax]; set facing $other
            }
            if {$side eq "east" && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < $channel_end} {
                set channel_end [$other_box xMin]; set facing $other
            }
        }
        set width [um [expr {abs($channel_end - ($side eq "west" ? [$box xMin] : [$box xMax]))}]]
        if {$width < $channel_least} {
            miss [format "%s: channel of %.1f um in front of its pins, under %.1f" $name $width $channel_least]
        } elseif {$facing ne "" && $width > $channel_most} {
            miss [format "%s: channel of %.1f um to the macro it faces, over %.1f" $name $width $channel_most]
        } elseif {$facing ne "" && [pin_side $facing] eq $side} {
            miss "$name faces the back of [$facing getName]"
        }
    }
    if {$failures == $before} { pass "[llength $macros] macros fixed, pins facing channels" }

    # ------------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------------

    set core_width  [um [$core dx]]
    set core_height [um [$core dy]]
    set aspect [expr {$core_width / $core_height}]
    if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
        miss [format "core is %.3f times as wide as tall, not %.2f" $aspect $target_aspect]
    } else {
        pass [format "core %.1f by %.1f um" $core_width $core_height]
    }

    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$used / ($core_width * $core_height)}]
    if {$utilization < $target_utilization - 0.01 || $utilization > $utilization_ceiling} {
        miss [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
            [expr {100 * $target_utilization - 1}] [expr {100 * $utilization_ceiling}]]
    } else {
        pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
    }

    # ------------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------------

    set halo [expr {round($macro_halo * $microns)}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] <= [$keep xMin] - $halo || [$box xMin] >= [$keep xMax] + $halo} continue
            if {[$box yMax] <= [$keep yMin] - $halo || [$box yMin] >= [$keep yMax] + $halo} continue
            incr intruders
            if {$intruders <= 5} { miss "[$inst getName] lies within the keep-out of [$macro getName]" }
        }
    }
    if {!$intruders} { pass [format "no cell within %.2f um of a macro" $macro_halo] }

    # Root clock gates stay in their fence
    set region [$block findRegion root_clock_gates]
    if {$region eq "NULL"} {
        miss "no fence for the root clock gates"
    } else {
        set fence [lindex [$region getBoundaries] 0]
        set gates 0
        foreach inst [$block getInsts] {
            if {![string match u_cg_* [$inst getName]]} continue
            incr gates
            set box [$inst getBBox]
            if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
                miss "[$inst getName] lies outside its fence"
            }
        }
        if {$gates != $root_clock_gates} { miss "$gates root clock gates, not $root_clock_gates" } else { pass "$gates root clock gates in their fence" }
    }

    # ------------------------------------------------------------------------------
    # Pins and layers
    # ------------------------------------------------------------------------------

    set die [$block getDieArea]
    proc edge_of {box} {
        global die
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMax] >= [$die yMax]} { return north }
        if {[$box yMin] <= [$die yMin]} { return south }
        return inside
    }

    set misplaced 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set expected ""
        dict for {side entry} $pin_sides {
            foreach pattern [dict get $entry ports] { if {[string match $pattern $name]} { set expected $side } }
        }
        if {$expected eq ""} { miss "port $name has no side in the settings"; incr misplaced; continue }
        set pins [$bterm getBPins]
        if {![llength $pins]} { miss "port $name is not placed"; incr misplaced; continue }
        foreach box [[lindex $pins 0] getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [edge_of $box]
            if {$side ne $expected || $layer ni [dict get $pin_sides $expected layers]} {
                incr misplaced
                if {$misplaced <= 10} { miss "port $name on the $side edge on $layer, planned $expected on [dict get $pin_sides $expected layers]" }
            }
        }
    }
    if {!$misplaced} { pass "[llength [$block getBTerms]] ports on their planned edges and layers" }

    set signal_top [lindex [split $signal_layers -] 1]
    if {[level $signal_top] > [level $top_layer]} { miss "flow routes signals up to $signal_top, above $top_layer" }
    if {[level [lindex [split $clock_layers -] 1]] > [level $top_layer]} { miss "flow routes clocks above $top_layer" }

    set high_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level $top_supply_layer]} { incr high_wires }
            }
        }
    }
    if {$high_wires} { miss "$high_wires supply wires above $top_supply_layer" }

    # Signal routes, where the DEF has them, are read from its NETS section
    set high_levels {}
    set top_level [level $top_layer]
    set def [open $::env(CHECK_DEF)]
    set in_nets 0
    while {[gets $def line] >= 0} {
        if {!$in_nets} { if {[string match "NETS *" $line]} { set in_nets 1 }; continue }
        if {[string match "END NETS*" $line]} break
        foreach layer_name [regexp -all -inline {\mM\d+\M} $line] {
            if {[string range $layer_name 1 end] > $top_level} { dict set high_levels $layer_name 1 }
        }
    }
    close $def
    set high_layers [dict keys $high_levels]
    if {[llength $high_layers]} { miss "signal wires on $high_layers, above $top_layer" }
    if {!$high_wires && ![llength $high_layers]} { pass "signals to $signal_top, supplies to $top_supply_layer" }

    # ------------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------------

    # Follow each chain from scan_in[k] through SI and QN to scan_out[k], past
    # the port, repair and hold buffers on the way
    proc scan_reach {net} {
        set found {}
        set pending [list $net]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm; continue }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                    }
                }
            }
        }
        return $found
    }

    set expected_chains [tcl::mathop::+ {*}[dict values $scan_chains]]
    set instance_count [llength [$block getInsts]]
    set chains 0
    set stitched 0
    for {set index 0} {$index < $expected_chains} {incr index} {
        set input [$block findBTerm "scan_in\[$index\]"]
        set output [$block findBTerm "scan_out\[$index\]"]
        if {$input eq "NULL" || $output eq "NULL"} { miss "no scan ports for chain $index"; continue }
        set net [$input getNet]
        set length 0
        set last ""
        set ended 0
        while {$net ne "NULL" && $length <= $instance_count} {
            set next ""
            foreach item [scan_reach $net] {
                if {[string match *dbITerm* $item]} { set next $item } elseif {$item eq $output} { set ended 1 }
            }
            if {$next eq "" || $ended} break
            set last [$next getInst]
            incr length
            set net [[$last findITerm QN] getNet]
        }
        if {$length == 0} { miss "chain $index reaches no scan flop"; continue }
        if {!$ended} { miss "chain $index does not end at scan_out\[$index\]"; continue }
        if {[string match $synchroniser_pattern [$last getName]]} { miss "chain $index ends on synchroniser stage [$last getName]" }
        incr chains
        incr stitched $length
    }

    set scan_flops 0
    foreach inst [$block getInsts] { if {[$inst findITerm SI] ne "NULL"} { incr scan_flops } }
    if {$chains != $expected_chains} {
        miss "$chains whole scan chains, not $expected_chains"
    } elseif {$stitched != $scan_flops} {
        miss "chains hold $stitched of $scan_flops scan flops"
    } else {
        pass "$chains scan chains hold all $scan_flops scan flops"
    }

} error]} { refuse $error }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
