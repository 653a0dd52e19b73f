# ==============================================================================
# power.tcl    Power grid of txg
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Signals keep M1 to M7, so the straps stand on M9 with via stacks down to the
# rails. At an M9 pitch of 8.64 um the placed block dropped 2.3% on VDD, and
# 4.32 um took it to 0.9%. The stacks take the strap's width on every layer,
# and M7 allows no shape wider than 0.64 um across its direction.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.6 -pitch 4.32 -offset 2.16 -extend_to_core_ring

# M8 runs along the rows, and a strap there blocks the stacks of the rails
# within about 0.4 um of it, which leaves whole rows unfed. M8 therefore carries
# the horizontal sides of a ring in the margin, which joins the ends of every
# M9 strap, and M9 its vertical sides. Sides of 0.5 um or wider would need
# 0.5 um between them over their length, so they stay just under that width.
add_pdn_ring -grid core -layers {M8 M9} -widths {0.48 0.48} -spacings {0.2 0.2} -core_offsets {0.6 0.6}

# The cut pitch keeps the stacked vias apart as the deck wants. At 0.114 um,
# five cuts under a strap made M5 pads 480 nm wide, an even multiple of the
# layer's 24 nm width, which the deck forbids; 0.116 um gives no such pad.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.116
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The macro supply pins run across the macro on M4, under the M9 straps
define_pdn_grid -macro -name macros -cells fakeram_256x64 -halo {1 1 1 1} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.116

pdngen
