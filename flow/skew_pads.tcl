# USEFUL SKEW BY PADS AHEAD OF A GROUP HEAD
# Every register group of clk hangs below a head: a clock gate (ICG*) or a free group's buffer
# (clock_group_N), which cts.tcl built. R13's worst setup paths were captured behind a gate copy
# that the tree clocked 57 ps before the launching group, while hold into the same registers kept
# 52 ps at FF.
# A pad buffer ahead of such a head clocks its whole group later. A head gets a pad only when
# every path launched from its group keeps the pad's delay and a margin of setup slack, and few
# data pins below it (and the head's own enable) lack that much hold slack on paths from other
# groups; the hold repair that follows mends those.
#
# skew_pads rounds budget hold_pins reroute: each round pads the heads of the failing setup
# endpoints that pass those checks, then runs the reroute script (which must bring the parasitics
# up to date), and it stops after the given number of rounds, at the budget of pads, or when no
# head can take a pad. On R13's routed database before its round, with its extraction, three
# rounds padded three heads six times (hold_pins 32) and took setup at SS from -108.4 to -94.2 ps;
# hold repair then took hold from -11.9 back to +5.1 ps and left setup as it was.

set skew_pad_cell BUFx4_ASAP7_75t_SL
# The pad's delay at SS on a short wire with a gate's or group buffer's input as its load, from
# the tree's trim pads (BUFx4f, R13 at SS: 17 to 21 ps). The checks count it at this figure.
set skew_pad_delay 20.0
set skew_pad_margin 10.0
# Hold repair follows the pads. Every group holds registers near the hold margin (R13 before its
# round: 5 to 17 ps at the least in each failing group, 4 to 211 pins short of a pad's hold slack
# on paths from other groups), so a group is padded when at most hold_pins of its data pins are
# short. Their hold buffers delay the same paths that the later capture clock gives setup slack,
# so setup into them is kept.

# Times from pin properties are in the SDC's unit, ps.
proc skew_slack {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return 1e9
  }
  return $value
}

proc skew_is_head {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match ICG* $master] || [regexp {^clock_group_[0-9]+$} [$inst getName]]}]
}

# The head above a sink's clock pin, found by walking the drivers up from the sink.
proc skew_head_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[skew_is_head $driver]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The registers and macros below a head, through its mid and leaf buffers.
proc skew_sinks_of {head} {
  set sinks {}
  set nets [list [[$head findITerm [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# A pad leaves hold alone on a path launched below the same head, as between neighbours of a scan
# chain, which is stitched by location.
proc skew_same_group {pin head} {
  set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    return 1
  }
  set start [get_property [lindex $ends 0] startpoint]
  if {[catch {sta::sta_to_db_inst [$start instance]} inst] || $inst eq "NULL" || $inst eq ""} {
    return 0
  }
  set clock [$inst findITerm CLK]
  return [expr {$clock ne "NULL" && [skew_head_of $clock] eq $head}]
}

# The least hold slack into the sinks' data pins and the head's enable from outside the group, how
# many of those pins have less hold slack than a pad needs, and the least setup slack out of the sinks' outputs.
# Clock pins are left out.
proc skew_room {head need} {
  set hold 1e9
  set short 0
  set setup 1e9
  foreach inst [concat [skew_sinks_of $head] [list $head]] {
    set sta_inst [sta::find_instance [$inst getName]]
    foreach pin [get_pins -of_objects $sta_inst] {
      if {[get_property $pin lib_pin_name] in {CLK clk}} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set slack [skew_slack $pin slack_min]
        if {$slack < $need && ![skew_same_group $pin $head]} {
          set hold [expr {min($hold, $slack)}]
          incr short
        }
      } elseif {$direction eq "output" && $inst ne $head} {
        set setup [expr {min($setup, [skew_slack $pin slack_max])}]
      }
    }
  }
  return [list $hold $short $setup]
}

proc skew_failing_heads {} {
  set heads {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set pin [[$end path] pin]
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set head [skew_head_of $clock]
    if {$head ne ""} {
      dict set heads [$head getName] $head
    }
  }
  return [dict values $heads]
}

proc skew_pads {rounds budget hold_pins reroute} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set need [expr {$::skew_pad_delay + $::skew_pad_margin}]
  set pads 0
  for {set round 0} {$round < $rounds && $pads < $budget} {incr round} {
    set added 0
    set refused 0
    foreach head [skew_failing_heads] {
      if {$pads >= $budget} {
        break
      }
      lassign [skew_room $head $need] hold short setup
      if {$setup < $need || $short > $hold_pins} {
        incr refused
        continue
      }
      set master [[$head getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      lassign [[$head findITerm $input] getAvgXY] found x y
      insert_buffer -buffer_cell $::skew_pad_cell -load_pins [get_pins [$head getName]/$input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name skew_pad_ -net_name skew_pad_net_
      # The new net between pad and head is a clock net, as the tree's own are.
      set net [[$head findITerm $input] getNet]
      $net setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set name [[$iterm getInst] getName]
        }
      }
      puts [format "skew: %s ahead of %s (least hold slack %.1f ps, %d pins for hold repair, launch room %.1f ps)" \
        $name [$head getName] $hold $short $setup]
      incr pads
      incr added
    }
    puts "skew: round $round, $added pads added, $refused heads without room"
    if {!$added} {
      break
    }
    uplevel #0 $reroute
  }
  puts "skew: $pads pads in all"
  return $pads
}
