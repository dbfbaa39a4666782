# CLOCK LEAF SWAPS FOR THE LAST SETUP MISSES, WITHOUT ROUTING
# The ECO's threshold swaps (flow/eco_swap.tcl) left R22's ECO at -4.1 ps at SS on one endpoint,
# u_parser/offset[10], whose path from u_parser/offset[0] is SLVT from end to end. Its capture
# register hangs on the clock leaf buffer clock_group_5_leaf_16 (18 sinks), which reaches it
# 48 ps before the launch register's leaf. A slower threshold twin of that buffer, which shares its
# outline and pins, delays the capture clock of its sinks and keeps every wire: in a trial on the
# same database, RVT gave +5.0 ps at SS worst (offset[10] +7.9 ps) and LVT +0.4 ps, hold at FF
# unchanged at +5.1 ps.
#
# The frozen build runs the same stage (5_6_skew) after its threshold swaps.
#
# For each endpoint below SKEW_SETUP_MARGIN at the slow corner, in passes, the buffer that drives
# the capture register's clock pin is tried at each slower twin. A swap is kept only if it raises
# the worst setup slack at SS and leaves the worst hold slack at FF no lower than before the stage;
# the paths launched from the leaf's own registers, which the swap makes later, are in the worst
# slack that it must raise. Timed on the extraction of the last routed round
# (reports/<stage>_after.spef), since no wire changes.
set stage_input [file tail $::env(SKEW_IN)]
set ::env(BUILD_DIR) [file dirname $::env(SKEW_IN)]
source $::env(DSE_ROOT)/flow/setup.tcl
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(SKEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set margin [expr {$::env(SKEW_SETUP_MARGIN) * 1e-12}]

proc setup_slack {} {
  return [sta::worst_slack_scene [sta::find_scene slow] max]
}
proc hold_slack {} {
  return [sta::worst_slack_scene [sta::find_scene fast] min]
}
proc worst_slacks {} {
  return [format "setup %.1f ps at SS, hold %.1f ps at FF" [expr {[setup_slack] * 1e12}] \
    [expr {[hold_slack] * 1e12}]]
}
puts "skew: before: [worst_slacks]"
set hold_floor [hold_slack]

# Slower twins of a master, slowest first: RVT, then LVT below SLVT.
proc slower_twins {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} {
    return {}
  }
  set order [dict get {SL {R L} L {R} R {}} $vt]
  set twins {}
  foreach other $order {
    set twin [$::db findMaster ${stem}$other]
    if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
      lappend twins $twin
    }
  }
  return $twins
}

# The buffer that drives the clock pin of the register of an endpoint's pin.
proc clock_driver {iterm} {
  foreach pin [[$iterm getInst] getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "CLK"} {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        return NULL
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return NULL
}

set swapped {}
for {set pass 1} {$pass <= 4} {incr pass} {
  # The leaves are listed first: a later timing query frees the path ends of a search.
  set leaves {}
  foreach end [sta::find_timing_paths -path_delay max -scenes [sta::find_scene slow] \
                 -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set iterm [sta::sta_to_db_pin [[$end path] pin]]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set leaf [clock_driver $iterm]
    if {$leaf ne "NULL" && ![dict exists $swapped [$leaf getName]]} {
      dict set leaves [$leaf getName] [$iterm getName]
    }
  }
  if {![dict size $leaves]} {
    puts "skew: pass $pass: no endpoint below the margin on a leaf left to try"
    break
  }
  set kept 0
  dict for {name endpoint} $leaves {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set best_slack [setup_slack]
    set best $master
    foreach twin [slower_twins $inst] {
      $inst swapMaster $twin
      if {[setup_slack] > $best_slack && [hold_slack] >= $hold_floor} {
        set best_slack [setup_slack]
        set best $twin
      }
    }
    $inst swapMaster $best
    dict set swapped $name 1
    if {$best ne $master} {
      incr kept
      puts "skew: pass $pass: $name ([$master getName] -> [$best getName]) for $endpoint: [worst_slacks]"
    } else {
      puts "skew: pass $pass: $name for $endpoint: no slower twin helps"
    }
  }
  if {!$kept || [setup_slack] >= $margin} {
    break
  }
}
puts "skew: [llength [dict keys $swapped]] leaves tried; after: [worst_slacks]"
write_db $::env(SKEW_OUT)
