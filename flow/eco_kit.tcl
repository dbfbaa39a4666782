# BANNED CELLS
source $::env(DSE_ROOT)/flow/eco_replace.tcl
replace_banned_cells [read_ban_list $::env(ECO_BAN_LIST)]

# PARASITICS OF THE CHANGED NETS
# A net whose pins change loses its extracted parasitics, and with the extraction alone it is
# then timed on its pins' load: R14 judged its edits at -94.9 ps, as before them, although its
# replacement cells added a stage to the worst path, which read -146.5 ps once routed. Every net
# is estimated from the placement, and the extraction is read again without the nets of the new
# cells, so that those keep their estimate; nets that the repair changes are estimated the same
# way.
set changed_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_eco_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
set listing [open $reports/${name}_replaced_nets.txt w]
puts $listing [join [dict keys $changed_nets] \n]
close $listing
estimate_parasitics -placement
dict for {corner file} $spef {
  exec python3 $::env(DSE_ROOT)/scripts/spef_drop.py $file $reports/${name}_kept_$corner.spef \
    $reports/${name}_replaced_nets.txt >@ stdout
  read_spef -corner $corner $reports/${name}_kept_$corner.spef
}
print_figures replaced [figures]

# REPAIR UNDER THE RAISED CAPACITANCE
# Setup is repaired by threshold swaps first, which keep every cell and wire in place. The new
# cells of the replacement are routed again in any case, so they may then be sized as well; the
# cells of the frozen build keep their size, since in R12 size-ups and buffers on them took the
# ECO from -142.3 ps to -164.4 ps once their nets were routed again. Endpoints still failing get
# a later capture clock where the group has the slack for it (skew_pads.tcl).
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
source $::env(DSE_ROOT)/flow/skew_pads.tcl
skew_pads 2 24 32 {}
repair_timing -hold -hold_margin 5 -allow_setup_violations
