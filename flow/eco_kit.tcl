# BANNED CELLS
source $::env(DSE_ROOT)/flow/eco_replace.tcl
replace_banned_cells [read_ban_list $::env(ECO_BAN_LIST)]

# PARASITICS OF THE CHANGED NETS
# The replaced cells' nets lost their extracted parasitics. R14 timed them on their pins' load
# alone and judged its edits at -94.9 ps, as before them, although the replacement added a stage
# to the worst path, which read -146.5 ps once routed. They are estimated from the placement
# (refresh_parasitics in eco_round.tcl).
refresh_parasitics
print_figures replaced [figures]

# REPAIR UNDER THE RAISED CAPACITANCE
# Setup is repaired by threshold swaps first, which keep every cell and wire in place. The new
# cells of the replacement are routed again in any case, so they may then be sized as well; the
# cells of the frozen build keep their size, since in R12 size-ups and buffers on them took the
# ECO from -142.3 ps to -164.4 ps once their nets were routed again. Endpoints still failing get
# a later capture clock where the group has the slack for it (skew_pads.tcl). The pass runs
# twice, the second time with the first pass's changed nets estimated again.
source $::env(DSE_ROOT)/flow/skew_pads.tcl
proc eco_repair_pass {} {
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
  skew_pads 2 24 32 {}
  repair_timing -hold -hold_margin 5 -allow_setup_violations
}
eco_repair_pass
refresh_parasitics
print_figures refreshed [figures]
eco_repair_pass
refresh_parasitics
