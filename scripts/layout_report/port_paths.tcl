# ==============================================================================
# port_paths.tcl    Payload buffer access and issue paths by column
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
close $output

puts "PORT PATHS REPORT: setup slack at the $::env(CORNER) corner by column, in $::env(OUTPUT)"
