# THRESHOLD SWAPS ON A ROUTED DATABASE, WITHOUT ROUTING
# Threshold variants of a cell share its outline and pin shapes in this kit, so a swap between
# them keeps every wire valid and the routed database needs no new route, only new views. Every
# cell on the worst path into each endpoint still below SWAP_SETUP_MARGIN at the slow corner is
# swapped to its SLVT twin, the capture register too, in passes, timed on the extraction of the
# last round's routed result (its reports/<stage>_after.spef). R19's last rounds ended within a
# picosecond of zero at SS on u_parser/sum_hold, captured by an LVT register (18.8 ps of setup).
# A pass that leaves hold at the fast corner below zero is undone, and the stage stops. The frozen
# build runs the same swaps (5_5_swap) after its closing round.
#
# Slew comes first: the driver of every net with a pin within SWAP_SLEW_MARGIN of the slew limit
# at the slow corner goes to its SLVT twin, whose output edge is faster on the same wire. R21's
# last fixes of the frozen build left u_parser/u_sum/_1291_/B 0.4 ps over the 320 ps limit.
set stage_input [file tail $::env(SWAP_IN)]
set ::env(BUILD_DIR) [file dirname $::env(SWAP_IN)]
source $::env(DSE_ROOT)/flow/setup.tcl
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set margin [expr {$::env(SWAP_SETUP_MARGIN) * 1e-12}]

proc worst_slacks {} {
  return [format "setup %.1f ps at SS, hold %.1f ps at FF" \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]
}
puts "swap: before: [worst_slacks]"

proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return NULL
  }
  set twin [$::db findMaster ${stem}SL]
  if {$twin eq "NULL" || [[$inst getMaster] getWidth] != [$twin getWidth]} {
    return NULL
  }
  return $twin
}

# SLEW
# A limit tightened by the margin on the whole design, in this session only (the SDC sets none),
# lists the pins near the library's limit as violators.
set slew_margin [expr {[info exists ::env(SWAP_SLEW_MARGIN)] ? $::env(SWAP_SLEW_MARGIN) : 10}]
set_max_transition [expr {320 - $slew_margin}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set slew_report [sta::redirect_string_end]
set drivers {}
foreach {match pin_name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  # The report spells names without the database's escapes, so the pin is found through the timer.
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "swap: pin $pin_name of the slew report not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      dict set drivers [[$candidate getInst] getName] $pin_name
    }
  }
}
set changes {}
dict for {name pin_name} $drivers {
  set inst [[ord::get_db_block] findInst $name]
  set twin [slvt_twin $inst]
  if {$twin eq "NULL"} {
    puts "swap: $name drives $pin_name near the slew limit and has no SLVT twin to take"
    continue
  }
  lappend changes [list $inst [[$inst getMaster] getName]]
  $inst swapMaster $twin
}
if {[llength $changes] && [sta::worst_slack_scene [sta::find_scene fast] min] < 0} {
  foreach change $changes {
    lassign $change inst master
    $inst swapMaster [$db findMaster $master]
  }
  puts "swap: slew pass undone: its [llength $changes] swaps left hold at FF below zero"
  set changes {}
}
puts "swap: [dict size $drivers] drivers of pins within $slew_margin ps of the slew limit, [llength $changes] to SLVT"
set swapped [llength $changes]

for {set pass 1} {$pass <= 4} {incr pass} {
  # The paths' cells are listed first: a later timing query frees the path ends of a search.
  set cells {}
  foreach end [sta::find_timing_paths -path_delay max -scenes [sta::find_scene slow] \
                 -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "" && $iterm ne "NULL"} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  set changes {}
  foreach name [dict keys $cells] {
    set inst [[ord::get_db_block] findInst $name]
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} {
      continue
    }
    lappend changes [list $inst [[$inst getMaster] getName]]
    $inst swapMaster $twin
  }
  if {![llength $changes]} {
    puts "swap: pass $pass: nothing left to swap"
    break
  }
  if {[sta::worst_slack_scene [sta::find_scene fast] min] < 0} {
    foreach change $changes {
      lassign $change inst master
      $inst swapMaster [$db findMaster $master]
    }
    puts "swap: pass $pass undone: its [llength $changes] swaps left hold at FF below zero"
    break
  }
  incr swapped [llength $changes]
  puts "swap: pass $pass: [llength $changes] cells to SLVT, [worst_slacks]"
}
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set left [regexp -all {VIOLATED} [sta::redirect_string_end]]
puts "swap: $swapped cells swapped in all; after: [worst_slacks], $left pins within $slew_margin ps of the slew limit"
write_db $::env(SWAP_OUT)
