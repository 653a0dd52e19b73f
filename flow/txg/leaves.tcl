# ==============================================================================
# leaves.tcl    Clock leaf repair settings of txg
# ==============================================================================

# Sign-off bounds the clock pin slew at the typical corner to 60 ps. The flow's
# sessions hold the slow and fast corners, where the slowest clock pins of
# layout R26 read 13 to 34% slower than at the typical one (68.4 ps slow for
# 60.6 typical at a register, 80.3 for 60.1 at a clock gate). A leaf with a pin
# over 60 ps at the slow corner is therefore split, which leaves the typical
# corner at about 53 ps or less.
set leaf_slew_target  60.0
set leaf_split_buffer BUFx12f_ASAP7_75t_L
set leaf_rounds       3
