# BANNED CELLS
source $::env(DSE_ROOT)/flow/eco_replace.tcl
replace_banned_cells [read_ban_list $::env(ECO_BAN_LIST)]

# REPAIR UNDER THE RAISED CAPACITANCE
# Every repair runs on the input's extraction. Once any net has been estimated from the
# placement, each repair command estimates every net that way again: on R13's database the
# threshold swaps were then judged at -22.5 ps and read -97.4 ps with the extraction put back,
# and hold at FF read -33.9 ps after a repair that had judged it met. The nets that the edits
# change have no parasitics until the end, where refresh_parasitics (eco_round.tcl) estimates
# them from the placement for the figures that the round prints.
#
# Slew and capacitance come first, then setup by threshold swaps, which keep every cell and
# wire in place. The new cells of the replacement are routed again in any case, so they may be
# sized as well; the cells of the frozen build keep their size, since in R12 size-ups and
# buffers on them took the ECO from -142.3 ps to -164.4 ps once their nets were routed again.
# Hold is repaired last. Pads ahead of early capture groups (skew_pads.tcl), tried here on R13's
# database, left hold at FF on -23.1 ps once the changed nets were estimated, so the ECO has
# none.
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100
set frozen_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *_eco_* [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend frozen_cells $inst
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -sequence sizeup -setup_margin 5 -repair_tns 100
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 5 -allow_setup_violations
refresh_parasitics

# NETS BESIDE NEW CELLS UNDER CROWDED M2
# The routed nets with wires over the new cells where M2 is crowded (scripts/crowded_nets.py) lose
# their wires and are routed again with the round's own nets, so that the held route may move them
# off the new cells' pins. They are listed in the round's crowded.txt, which the round's wire
# check counts as touched. The cells stand where the replacement put them, on the old cell's origin,
# until the round legalizes them.
set crowd_cells $::reports/${::name}_new_cells.txt
set crowd_stream [open $crowd_cells w]
foreach crowd_inst [[ord::get_db_block] getInsts] {
  if {![dict exists $::before [$crowd_inst getName]]} {
    set crowd_box [$crowd_inst getBBox]
    puts $crowd_stream "[$crowd_inst getName] [$crowd_box xMin] [$crowd_box yMin] [$crowd_box xMax] [$crowd_box yMax]"
  }
}
close $crowd_stream
set crowd_list $::reports/${::name}_crowded.txt
exec openroad -no_init -no_splash -exit -python $::env(DSE_ROOT)/scripts/crowded_nets.py $::eco_in $crowd_cells \
  $::env(ECO_CROWD_FRACTION) $::env(ECO_CROWD_MARGIN) $crowd_list >@ stdout 2>@ stderr
set crowd_stream [open $crowd_list]
foreach crowd_net [split [string trim [read $crowd_stream]] \n] {
  if {$crowd_net eq ""} {
    continue
  }
  set crowd_object [[ord::get_db_block] findNet $crowd_net]
  if {$crowd_object eq "NULL"} {
    error "eco_kit: no net $crowd_net"
  }
  set crowd_wire [$crowd_object getWire]
  if {$crowd_wire ne "NULL"} {
    odb::dbWire_destroy $crowd_wire
  }
  dict set ::regrouted $crowd_net 1
}
close $crowd_stream
