# GLOBAL ROUTE OF THE ECO'S NETS TO ROUTE AGAIN
# Run by flow/eco_drive.tcl in a session of its own, in place of the repair engine's regroute
# phase (flow/eco_regroute.tcl), on the edited database with the kept wires back in place. The
# listed nets lose their wires, are routed globally with capacities from the wires that are left,
# and the database is written again with their new guides; the guides of every other net stay as
# they are.
#
# The engine's global route resolves each overflow with up to 50 rip-up rounds. Among the held
# wires of R21's frozen build that sent the ECO round's 1,846 nets 31,407 um of guides (each box
# less one global cell) where the same nets take 24,305 um with no other wire present, and 100 of
# them more than 20 um longer: u_learner/net20141 went from 83 um in the frozen build to 270 um of
# guides and 249 um of wire, and the round read -170.2 ps at SS against -1.9 ps from its edits.
# With no rip-up round (ECO_GUIDE_ITERATIONS 0) the same nets take 25,022 um, 3 of them more than
# 20 um longer, with a total overflow of 208 tracks and at most 2 on any edge, which is left to the
# held detailed route; the nets left in its markers are routed again in its next attempt.
set database $::env(GUIDES_DB)
read_db $database
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set file [open $::env(GUIDES_LIST)]
set names {}
# A line's first word is the net's name as the database spells it, escapes included, so it is
# cut out as text rather than read as a Tcl list.
foreach line [split [string trim [read $file]] \n] {
  lappend names [lindex [split [string trim $line] " "] 0]
}
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_guides: no net $name in $database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_nets_to_route $names
global_route -congestion_iterations $::env(GUIDES_ITERATIONS) -allow_congestion
set total 0
set congested 0
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach name $names {
  foreach guide [[$block findNet $name] getGuides] {
    # A guide box is one global cell wide across its direction, so its length less that width is
    # the run of wire it allows; a via guide is one cell square and adds nothing.
    set box [$guide getBox]
    set total [expr {$total + max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    if {[$guide isCongested]} {
      incr congested
    }
  }
}
puts [format "eco_guides: %d nets routed globally with %d rip-up rounds, %.0f um of guide boxes, %d congested" \
  [llength $names] $::env(GUIDES_ITERATIONS) [expr {double($total) / $micron}] $congested]
write_db $database
