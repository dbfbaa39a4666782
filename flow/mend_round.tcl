# MENDING ROUND OF THE FROZEN BUILD
# Edits for the repair engine (ECO_EDITS of flow/eco_drive.tcl), on the frozen build's last
# database. Two misses of R29's first sign-off run of the frozen build:
#
# SHORTS
# The closing round sized u_parser/offset[3]$_SDFFE_PP0P_ from SDFHx1 to SDFHx4, and the held
# route kept the wire of u_parser/u_sum/_0869_, which now crosses the larger cell's M2 shapes
# (sign-off's routing and lvs checks, at 141.6 um, 47.1 um). The nets of every short, cell
# shapes included (scripts/find_shorts.py), lose their wires and are routed again, as in the
# ECO's mending round (eco_mend.tcl).
source $::env(DSE_ROOT)/flow/eco_mend.tcl

# PORT REGISTER CLOCKS
# Sign-off's clocks check read u_rx/s_axis_tready$_SDFF_PP0_ 52.0 ps after the mean arrival of
# the port registers at SS (at most 50), on clock_group_3_leaf_0 behind the slowest group
# buffer (clock_group_3, 67 ps). Each register named in MEND_CLOCK_MOVES has its clock pin moved
# to the nearest leaf net of the free tree (no clock gate above it) whose registers are clocked
# between 20 and 45 ps earlier at SS; the
# round routes both leaf nets again and repairs hold last, since the register launches earlier.
proc mend_clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc mend_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

# A leaf whose buffers reach the clock port through no clock gate: a register moved onto it keeps
# its free-running clock.
proc mend_is_free {inst} {
  for {set level 0} {$level < 40} {incr level} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return 0
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$input getBTerms]] > 0}]
    }
    set inst [$driver getInst]
  }
  return 0
}

proc mend_move_clocks {names earliest latest} {
  set block [ord::get_db_block]
  # Leaf nets: clock nets whose driver is a buffer and whose loads include register clock pins.
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![mend_is_free [$driver getInst]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
        lappend leaves [list $net [$driver getInst] [mend_clock_arrival $iterm]]
        break
      }
    }
  }
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mend: no register $name"
    }
    set clock [mend_clock_pin $inst]
    set arrival [mend_clock_arrival $clock]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver leaf_arrival
      set gain [expr {$arrival - $leaf_arrival}]
      if {$gain < $earliest || $gain > $latest || $net eq [$clock getNet]} {
        continue
      }
      set other [$driver getBBox]
      set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "mend: no leaf clocks $name between $earliest and $latest ps earlier"
    }
    lassign $best net driver leaf_arrival
    set old [[$clock getNet] getName]
    $clock disconnect
    $clock connect $net
    incr moved
    puts [format "mend: %s from %s (%.1f ps at SS) to %s (%.1f ps), %.1f um from its driver" $name $old \
      $arrival [$net getName] $leaf_arrival \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  puts "mend: $moved register clocks moved"
}
if {[info exists ::env(MEND_CLOCK_MOVES)] && $::env(MEND_CLOCK_MOVES) ne ""} {
  mend_move_clocks $::env(MEND_CLOCK_MOVES) 20 45
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
