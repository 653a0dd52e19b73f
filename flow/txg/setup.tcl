# ==============================================================================
# setup.tcl    Platform, libraries and macros of txg
# ==============================================================================

set block        txg
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------

# Synthesis maps to RVT and LVT. Layout repair may also swap cells on late
# paths to SLVT, which the specification allows on up to 32% of the cells.
set flavours        {R L}
set layout_flavours {R L SL}
set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs       [lmap flavour $layout_flavours { file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set tap_cell     TAPCELL_ASAP7_75t_R
set tie_cells    {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set port_buffer  BUFx2_ASAP7_75t_R
set site         asap7sc7p5t
set cell_layouts [lmap flavour $layout_flavours { file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds }]
set stream_technology $platform_dir/KLayout/asap7.lyt

# Slow corner for setup, fast corner for hold
set corners      {slow fast}
set corner_kind  {slow SS typical TT fast FF}

# Releases as the platform configuration names them
set library_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

proc cell_libraries {corner {flavour_list {}}} {
    global library_dir flavours corner_kind library_releases
    if {![llength $flavour_list]} { set flavour_list $flavours }
    set kind [dict get $corner_kind $corner]
    set files {}
    foreach flavour $flavour_list {
        dict for {group release} $library_releases {
            lappend files $library_dir/asap7sc7p5t_${group}_${flavour}VT_${kind}_nldm_$release
        }
    }
    return $files
}

# ------------------------------------------------------------------------------
# Cells kept out of synthesis and repair
# ------------------------------------------------------------------------------

# The platform's own list, read from its configuration at build time
set dont_use {}
set config [open $platform_dir/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> cells]} { lappend dont_use {*}$cells }
}
close $config

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the swap
lappend dont_use DFFHQx4_ASAP7_75t_*

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The memory release withdraws fakeram_256x128; its views stay in the platform
set withdrawn_macros {fakeram_256x128}

set macros {}
foreach lef [lsort [glob $lef_dir/fakeram_*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn_macros} continue
    if {![file exists $library_dir/$name.lib]} continue
    lappend macros $name
}
set macro_lefs      [lmap name $macros { file join $lef_dir $name.lef }]
set macro_libraries [lmap name $macros { file join $library_dir $name.lib }]

proc refuse_withdrawn {masters} {
    global withdrawn_macros
    foreach master $masters {
        if {$master in $withdrawn_macros} { error "withdrawn macro $master is present in the netlist" }
    }
}

# ------------------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------------------

# Outline frozen at RTL freeze, where the netlist filled 62% of the core
# (cells and macros over the core) at 1.2 times as wide as tall. The outline
# no longer follows the netlist; the targets stay as the figures it is judged by.
set die_width           252.828
set die_height          211.410
set core_margin         2.16
set core_width          248.508
set core_height         207.090
set target_utilization  0.62
set target_aspect       1.2
set utilization_ceiling 0.75

# Macro pins face channels of 15 to 20 um, and rows keep clear of every macro
set channel_least 15.0
set channel_most  20.0
set macro_halo    1.08

set root_clock_gates 10

# Sides and layers of the ports
set pin_sides {
    west  {ports {m_axi_rd_* m_axi_wr_*}                         layers {M4 M6}}
    east  {ports {m_axis_*}                                      layers {M4 M6}}
    north {ports {db_* s_ahb_* clk rst_n hclk hresetn}           layers {M5 M7}}
    south {ports {scan_*}                                        layers {M5 M7}}
}

# Static drop on each rail, with every macro drawing 2 mW
set ir_drop_limit_pct 2.0
set macro_power_w     0.002

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains per clock, in port order: scan_in[0] to [14] on clk, [15] on hclk
set scan_chains          {clk 15 hclk 1}
set synchroniser_pattern *u_sync*
