# CLOSING ROUND
# The round after the last fixes, in both builds, timed on the routed result's own extraction
# (in the ECO with the updated rules). In R18 the
# last fixes left -44.2 ps of setup at SS on 12 endpoints and -5.7 ps of hold at FF on 18 scan and
# data inputs of u_inserter, whose capture groups the pads had delayed. The threshold swaps have
# nothing left there: the worst path is SLVT throughout, and its delay lies in long nets, such as
# u_parser/net6492 (218 um, as long in the frozen build), whose wire delay the raised
# capacitance lengthens, in the replacement's extra stage, and in weak drivers, such as the
# SDFHx1 that drives 18 fF at the path's start. Setup is therefore repaired by sizing, which routes again only the
# nets of the cells it resizes. Buffering and buffer removal both build their trees from the
# global routes, and on the routed database they stop with RSZ-0074 (the first try of this round
# in R18, and the frozen build's round). Hold is repaired last, as in every round.
repair_timing -setup -sequence sizeup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
refresh_parasitics
