# LAST FIXES ON THE ROUTED ECO
# The ECO round (eco_kit.tcl) repairs before its new nets have wires, and times them on their
# pins' load alone: R16's ECO judged its edits at -52.8 ps and read -112.6 ps once the 1,888
# nets were routed round the kept wires. This second round runs the repair engine
# (eco_round.tcl) again on the ECO's routed result, timed on that result's own extraction with
# the updated rules, so that the rerouted nets count as they are routed.
#
# DETOURED NETS
# The round's incremental global route takes its capacities from the routed wires as they stand
# when the round starts, and destroys the touched nets' wires only after its edits, so their old
# wires still block tracks while those nets are routed again. On R15's frozen database with the
# 263 banned cells' nets made to reroute, that gave 35,562 um of guides against 31,049 um with
# the wires destroyed first, and net6770 (116.7 um routed in the frozen build, on M6) 337.4 um of
# guides against 139.1 um; in R16 it was routed at 223.1 um, down on M2 and M3, and lay on the
# worst path (-112.6 ps). The rerouted nets that came out much longer than in the frozen build
# (or, if new, than their cells' half perimeter; scripts/detoured_nets.py) lose their wires here
# and are routed globally again on their own, where the capacities come from the wires that are
# left (flow/eco_regroute.tcl, in a session of its own). Their pins do not change, so the round
# does not count them as touched: they are listed in reports/5_4_fix_detoured.txt, and the detailed
# route lays them as it lays every net without wires.
proc regroute_detoured {} {
  set listing $::reports/${::name}_detoured.txt
  exec openroad -no_init -no_splash -python $::env(DSE_ROOT)/scripts/detoured_nets.py \
    $::env(ECO_FROZEN) $::eco_in --rerouted $::env(ECO_REROUTED) --out $listing >@ stdout 2>@ stderr
  if {[file size $listing] == 0} {
    puts "round: no detoured net to route again"
    return
  }
  # The new guides replace the old ones, and the nets lose their wires here (eco_round.tcl).
  set nets [regroute_nets $::eco_in $listing]
  puts "round: [llength $nets] detoured nets routed globally again without their old wires"
  return $nets
}
# This file is sourced at the round's top level, where 'name' is the stage's name.
set detoured {}
foreach detoured_name [regroute_detoured] {
  lappend detoured [[ord::get_db_block] findNet $detoured_name]
}

# REPAIRS
# Slew and capacitance come first. Setup is then repaired by threshold swaps, which keep every
# cell, pin and wire in place, so that their figures are the extraction's and no net is routed
# again for them (pin swaps, which reconnect nets, are left out). The last fixes of the frozen build follow (fix_round.tcl): hold buffers taken
# off the D pins of failing paths where hold slack covers them, pads ahead of early capture
# groups, and hold repair. A second pass of threshold swaps takes what the pads leave, and hold
# is repaired once more, since faster cells shorten the hold paths too.
#
# The detoured nets keep their routed parasitics while these repairs run, which is pessimistic
# for setup, so they are dont-touch here: in the first trial on R16's ECO, repair_design buffered
# 8 of its 23 detoured nets for the slew of the detour that their new route takes away, and the
# round then routed the pieces again round the old wires.
foreach net $detoured {
  $net setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
source $::env(DSE_ROOT)/flow/fix_round.tcl
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
foreach net $detoured {
  $net setDoNotTouch 0
}
refresh_parasitics
