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
