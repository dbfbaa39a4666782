# TIE CELLS
# Synthesis left one tie cell for up to 90 pins across 76 um, which repair does not buffer (152
# slew misses at SS, R11). Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# DESIGN AND TIMING
# Setup is repaired by threshold swaps alone, which keep every cell and wire in place. In R11 the
# round's size-ups and buffers were judged at +20 ps on their global routes and came out at
# -119.6 ps once routed, from -95.3 ps; on R09, swaps alone took -58.8 ps to -52.8 ps where
# swaps and size-ups gave -155.9 ps.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
