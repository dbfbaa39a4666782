# GLOBAL ROUTE OF UNROUTED NETS
# Run by the repair engine (eco_round.tcl) in a session of its own, for the nets that a round
# touched and for eco_fix.tcl's detoured nets: a whole global route limited to some nets
# (set_nets_to_route) leaves the router knowing only those nets, and the next repair in the same
# session then crashed in the router's update of changed nets (R19's first trial). This reads
# the routed database, takes the listed nets' wires off, routes them globally with capacities
# from the wires that are left, and writes their guides to a file for the round to take over.
read_db $::env(REGROUTE_IN)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set file [open $::env(REGROUTE_LIST)]
set names {}
# A line's first word is the net's name as the database spells it, escapes included, so it is
# cut out as text rather than read as a Tcl list.
foreach line [split [string trim [read $file]] \n] {
  lappend names [lindex [split [string trim $line] " "] 0]
}
close $file
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_nets_to_route $names
# A congested guide is kept rather than stopping the round: the detailed route that follows
# decides, and the round fails on any marker it leaves.
global_route -congestion_iterations 50 -allow_congestion
set out [open $::env(REGROUTE_OUT) w]
foreach name $names {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $out [list $name [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
      [$guide isConnectedToTerm]]
  }
}
close $out
