# ==============================================================================
# stage_cells.tcl    Role of every cell in one stage's layout
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

require_env {STAGE_DB STAGE_NAME CLOCKS}
load_stage $::env(STAGE_DB) slow
set block [ord::get_db_block]
trace_clock_network $::env(CLOCKS)

# ------------------------------------------------------------------------------
# Hold buffer paths
# ------------------------------------------------------------------------------

# A hold buffer is classed by the path that it delays, found through every
# buffer and inverter before and after it: the pins where the path ends and
# the cell or port where it starts.
proc path_ends {inst} {
    set ends {}
    set seen [dict create [$inst getName] 1]
    set pending [output_iterms $inst]
    while {[llength $pending]} {
        set out [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$out getNet]
        foreach bterm [$net getBTerms] { lappend ends port }
        foreach load [net_loads $net] {
            set next [$load getInst]
            if {[liberty_kind [$next getMaster]] eq "buffer"} {
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend pending {*}[output_iterms $next]
            } elseif {[[$next getMaster] isBlock]} {
                lappend ends macro
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend ends scan
            } else {
                lappend ends logic
            }
        }
    }
    return [lsort -unique $ends]
}

proc path_start {inst} {
    while {1} {
        set inputs [input_iterms $inst]
        if {[llength $inputs] != 1} { return logic }
        set net [[lindex $inputs 0] getNet]
        if {[llength [$net getBTerms]]} { return port }
        set driver [net_driver $net]
        if {$driver eq ""} { return logic }
        set inst [$driver getInst]
        if {[liberty_kind [$inst getMaster]] ne "buffer"} { return logic }
    }
}

proc hold_class {inst} {
    set ends [path_ends $inst]
    if {"macro" in $ends} { return macro_input }
    if {"port" in $ends || [path_start $inst] eq "port"} { return port }
    if {$ends eq "scan"} { return scan_shift }
    return register
}

# ------------------------------------------------------------------------------
# Roles
# ------------------------------------------------------------------------------

# A buffer that is the only load of an input port, or that drives an output
# port, outside the clock network
proc port_side {inst} {
    foreach iterm [input_iterms $inst] {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] && [llength [net_loads $net]] == 1} { return input }
    }
    foreach iterm [output_iterms $inst] {
        if {[llength [[$iterm getNet] getBTerms]]} { return output }
    }
    return ""
}

set output [open $::env(OUTPUT) w]
puts $output "stage\t$::env(STAGE_NAME)"
array set spacers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$inst getName]
    set detail -
    if {$type eq "CORE_SPACER"} {
        incr spacers([$master getName])
        continue
    } elseif {[$master isBlock]} {
        set role macro
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set role tap
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        set role tie
    } elseif {[info exists clock_cells($name)]} {
        lassign $clock_cells($name) port kind level
        set role clock_$kind
        set detail $port:$level
    } elseif {[liberty_kind $master] eq "none"} {
        give_up "$name ([$master getName]) has no Liberty cell"
    } elseif {[regexp {^hold\d+$} $name]} {
        set role hold
        set detail [hold_class $inst]
    } elseif {[liberty_kind $master] eq "buffer" && [set side [port_side $inst]] ne ""} {
        set role port_buffer
        set detail $side
    } else {
        set role cell
    }
    puts $output "cell\t$name\t[$master getName]\t$role\t$detail"
}
foreach name [lsort [array names spacers]] { puts $output "spacer\t$name\t$spacers($name)" }
puts $output "end"
close $output
