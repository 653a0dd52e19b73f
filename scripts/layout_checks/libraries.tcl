# ==============================================================================
# libraries.tcl    Cell Liberty files of one process corner
# ==============================================================================

# Run by itself (tclsh libraries.tcl BLOCK_DIR KIND), it prints the files, or
# with KIND platform the platform's folder
# Every flavour that the layout may hold, which repair can add to those of synthesis
proc corner_cell_libraries {kind} {
    global library_dir flavours library_releases
    set present [expr {[info exists ::layout_flavours] ? $::layout_flavours : $flavours}]
    set files {}
    foreach flavour $present {
        dict for {group release} $library_releases {
            lappend files $library_dir/asap7sc7p5t_${group}_${flavour}VT_${kind}_nldm_$release
        }
    }
    foreach file $files {
        if {![file readable $file]} { error "no Liberty file $file" }
    }
    return $files
}

if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
    lassign $::argv block_dir kind
    source $block_dir/setup.tcl
    if {$kind eq "platform"} { puts $platform_dir } else { puts [join [corner_cell_libraries $kind] " "] }
}
