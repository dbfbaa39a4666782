# DESIGN AND TIMING
# Tie cells are split by load at placement (detail_place.tcl) and get no new load afterwards, so
# the round leaves them alone: R13's round split them again and rerouted 232 tie nets for
# nothing.
#
# Setup is repaired by threshold swaps alone, which keep every cell and wire in place. In R11 the
# round's size-ups and buffers were judged at +20 ps on their global routes and came out at
# -119.6 ps once routed, from -95.3 ps; on R09, swaps alone took -58.8 ps to -52.8 ps where
# swaps and size-ups gave -155.9 ps. The endpoints that swaps leave failing get a later capture
# clock where the group's hold and launch slack allow it (skew_pads.tcl): one pad buffer and two
# clock nets for each group.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
source $::env(DSE_ROOT)/flow/skew_pads.tcl
skew_pads 2 24 32 {}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
