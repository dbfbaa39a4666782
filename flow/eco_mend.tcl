# MENDING SHORTS THAT THE ROUTER DID NOT REPORT
# Edits for the repair engine (ECO_EDITS of flow/eco_drive.tcl). The held route has laid a short
# that the router did not report in two builds, each time a via of a routed net on the M2 wire of
# a held net at a pin of a changed cell: in R22, u_parser/u_block_sum/_0431_ on u_inserter/net6323
# (M2 at x 150.079 um, y 37.980 um, from the last fixes' first held attempt); in R23,
# u_parser/_08334_ at the A pin of u_parser/_18838_ on u_parser/w0[159] (M2 at x 78.367 um,
# y 54.990 um, from the first round's first held attempt). Sign-off's lvs and routing checks found
# both. The nets of every short in this round's input (scripts/find_shorts.py: overlapping shapes
# of two signal nets on one layer) lose their wires here and are routed globally again, so that
# the held route lays them as regular nets that the router checks against each other. No cell
# changes.
set listing $::reports/${::name}_mend.txt
exec openroad -no_init -no_splash -exit -python $::env(DSE_ROOT)/scripts/find_shorts.py $::eco_in $listing \
  >@ stdout 2>@ stderr
set stream [open $listing]
set mend_nets [split [string trim [read $stream]] \n]
close $stream
# With no short the round changes nothing, and its held route has no net to lay.
if {[llength $mend_nets]} {
  puts "round: [llength [regroute_nets $::eco_in $listing]] nets of the shorts routed globally again without their wires"
} else {
  puts "round: no short in $::eco_in, nothing to mend"
}
