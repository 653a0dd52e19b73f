# ==============================================================================
# port_paths.tcl    Payload buffer access and issue paths, and macro output wires, by column
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

require_env {STAGE_DB SDC SPEF CORNER}
load_stage $::env(STAGE_DB) $::env(CORNER)

require_file $::env(SDC)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} error]} { give_up "constraints $::env(SDC): $error" }
require_file $::env(SPEF)
if {[catch {read_spef $::env(SPEF)} error]} { give_up "parasitics: $error" }
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Registers of each column
# ------------------------------------------------------------------------------

# The pin registers (row, chip enable, write enable, write data) end the issue
# cycle, and the window registers that take the column's data end the access
set pin_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^u_pbuf\.g_column\[([0-7])\]\.(enable|write|address|write_data)} $name -> column]} {
        dict lappend pin_registers $column $cell
    }
}
if {[dict size $pin_registers] != 8} { give_up "pin registers found for [dict size $pin_registers] columns, not 8" }

proc worst {paths} {
    if {![llength $paths]} { return [list "" ""] }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set output [open $::env(OUTPUT) w]
puts $output [format "%-7s %-6s %10s  %s" column path slack_ps endpoint]

foreach column {0 1 2 3 4 5 6 7} {
    set macros [get_cells [list "u_pbuf.g_column\\\[$column\\\].u_sram_low.u_macro" \
                                "u_pbuf.g_column\\\[$column\\\].u_sram_high.u_macro"]]
    if {[llength $macros] != 2} { give_up "column $column has [llength $macros] macros, not 2" }

    lassign [worst [find_timing_paths -from $macros -path_delay max -group_path_count 1]] slack endpoint
    if {$slack eq ""} { give_up "no access path from the macros of column $column" }
    puts $output [format "%-7s %-6s %10.1f  %s" $column access $slack $endpoint]

    lassign [worst [find_timing_paths -to [dict get $pin_registers $column] -path_delay max -group_path_count 1]] \
        slack endpoint
    if {$slack eq ""} { give_up "no issue path to the pin registers of column $column" }
    puts $output [format "%-7s %-6s %10.1f  %s" $column issue $slack $endpoint]
}

# ------------------------------------------------------------------------------
# Macro output wires of each column
# ------------------------------------------------------------------------------

# Each macro's read data runs from its pins to the column select in the
# channel that the macro faces, or across the cluster to the select cell that
# the other pair's channel holds. For each column: the longest routed wire on a
# macro output net, and the farthest load pin from its macro pin, across the
# channels (x) and along them (y), in um.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

puts $output ""
puts $output [format "%-7s %8s %-10s %9s %8s  %s" column wire_um net across_um along_um farthest_load]
foreach column {0 1 2 3 4 5 6 7} {
    set longest -1
    set farthest -1
    foreach half {low high} {
        set inst [$block findInst "u_pbuf.g_column\\\[$column\\\].u_sram_$half.u_macro"]
        if {$inst eq "NULL"} { set inst [$block findInst "u_pbuf.g_column\[$column\].u_sram_$half.u_macro"] }
        if {$inst eq "NULL"} { give_up "no macro u_sram_$half in column $column" }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} { give_up "macro output net [$net getName] of column $column is not routed" }
            set length [expr {[$wire getLength] / double($dbu)}]
            if {$length > $longest} { set longest $length; set longest_net [$net getName] }
            lassign [pin_centre $iterm] x0 y0
            foreach load [$net getITerms] {
                if {[$load getId] == [$iterm getId]} continue
                lassign [pin_centre $load] x1 y1
                set across [expr {abs($x1 - $x0) / $dbu}]
                set along  [expr {abs($y1 - $y0) / $dbu}]
                if {$across + $along > $farthest} {
                    set farthest [expr {$across + $along}]
                    set far_across $across
                    set far_along $along
                    set far_load "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    if {$longest < 0 || $farthest < 0} { give_up "no routed output net with a load on the macros of column $column" }
    puts $output [format "%-7s %8.1f %-10s %9.1f %8.1f  %s" \
        $column $longest $longest_net $far_across $far_along $far_load]
}
close $output

puts "PORT PATHS REPORT: setup slack at the $::env(CORNER) corner by column, in $::env(OUTPUT)"
