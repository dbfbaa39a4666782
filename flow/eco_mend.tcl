# MENDING A SHORT THAT THE ROUTER DID NOT REPORT
# Edits for the repair engine (ECO_EDITS of flow/eco_drive.tcl). Sign-off's lvs check found one
# short in R22's ECO build (the release run at 8cf48ad): u_inserter/net6323 to
# u_parser/u_block_sum/_0431_, on M2 at x 150.079 to 150.107 um, y 37.980 to 37.998 um, where an
# M2 shape of _0431_ 28 nm long lies on the M2 wire of net6323. It arose in the last fixes
# (5_4_fix), whose first held attempt routed _0431_ while net6323 was held, and which ended with
# no router marker. Both nets lose their wires here and are routed globally again, so that the
# held route lays them as two regular nets that the router checks against each other. No cell
# changes.
set mend_nets {u_inserter/net6323 u_parser/u_block_sum/_0431_}
set listing $::reports/${::name}_mend.txt
set stream [open $listing w]
puts $stream [join $mend_nets \n]
close $stream
puts "round: [llength [regroute_nets $::eco_in $listing]] nets of the short routed globally again without their wires"
