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
#
# Since R29 the sizing runs as in the frozen build's closing round (close_round.tcl): the long
# wires of failing paths on nets of few loads are buffered halfway, and no cell on a net whose
# cells span more than 50 um is sized. On R28's frozen last fixes this sizing alone read -61.6 ps
# once routed (from -23.6 ps), since the select tree buffers it sized came back on detours, and
# the frozen build's closing round read -8.6 ps. R18's closing round in the ECO lost its gain the
# same way (+7.2 ps judged, -29.5 ps routed, through u_parser/net9252).
source $::env(DSE_ROOT)/flow/close_round.tcl
