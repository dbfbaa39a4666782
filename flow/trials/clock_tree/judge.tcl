# JUDGE OF THE TRIAL TREE
# Reads a database of the trial tree (JUDGE_INPUT, 4_0_built.odb by default: the tree as built,
# or 4_1_tree.odb: after the trim) and prints, at SS, the late arrival at the input of each level,
# each register group's figures and the late arrival over all clk sinks. With CLOCK_LAYERS set
# (M6-M7, M5-M7 or M4-M7) the block is first routed globally with that clock layer range, which the
# router applies to the non-leaf clock nets only, and timed on the routes; unset, it is timed on
# the placement estimate of flow/setup.tcl.
#
# One line a group:
#   G name master at(x,y) tap driver in A out B leaves N span WxH leafin C..D regs R mean M max X
# where A and B are the late arrivals at the group head's clock input and output, C to D those at
# its leaves' inputs, and M and X the mean and the largest of its registers' clock latencies
# (midway between early and late, as ::clock_arrival::latencies gives them).
set stage_input [expr {[info exists ::env(JUDGE_INPUT)] ? $::env(JUDGE_INPUT) : "4_0_built.odb"}]
source $::env(DSE_ROOT)/flow/setup.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_LAYERS)]} {
  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
  # The adjustments of flow/route.tcl.
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4 0.1
  set_global_routing_layer_adjustment M5 0.25
  set_global_routing_layer_adjustment M6 0.0
  set_global_routing_layer_adjustment M7 0.25
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

# The late arrival at SS at a pin, "-" where clk does not reach it.
proc arr {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock scene
    if {$clock eq "clk" && $scene eq "slow"} {
      return [format %.1f [expr {$seconds * 1e12}]]
    }
  }
  return "-"
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc group_of {pin} {
  set net [$pin net]
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver instance]
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[string match ICG* [[$inst cell] name]] || [regexp {^clock_(group|memory)_[0-9]+$} $name]} {
      return $name
    }
    set net [[lindex [get_pins -of_objects $inst -filter "direction==input"] 0] net]
  }
  return ""
}

proc group_latencies {} {
  set means {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set group [group_of $pin]
    if {$group ne ""} {
      dict lappend means $group [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return [dict map {group values} $means {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# LEVELS
# The slow corner's late arrival at the input of each level of the distribution.
proc arrival_ps {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock scene
    if {$clock eq "clk" && $scene eq "slow"} {
      return [expr {$seconds * 1e12}]
    }
  }
  return ""
}

proc report_levels {} {
  sta::worst_slack_cmd max
  foreach {level pattern} {trunk clock_trunk_1/A root clock_root/A halves clock_half_*/A
                           quadrants clock_quadrant_?_?/A columns clock_quadrant_*_column_*/A taps clock_tap_*/A} {
    set values [lmap pin [get_pins -quiet $pattern] {arrival_ps [get_full_name $pin]}]
    if {![llength $values]} {
      continue
    }
    puts [format "cts: %-9s arrival at SS %.1f to %.1f ps" $level [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
  set means [dict values [group_latencies]]
  puts [format "cts: register groups, mean arrival at SS %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means]]
}

# GROUPS
set latencies [dict get [::clock_arrival::latencies] clk]
set group_registers {}
dict for {pin corners} $latencies {
  set group [group_of $pin]
  if {$group ne ""} {
    dict lappend group_registers $group [expr {[dict get $corners slow] * 1e12}]
  }
}
foreach group [lsort -dictionary [dict keys $group_registers]] {
  set inst [$block findInst $group]
  set master [[$inst getMaster] getName]
  set gate [string match ICG* $master]
  set input_pin [expr {$gate ? "CLK" : "A"}]
  set output_pin [expr {$gate ? "GCLK" : "Y"}]
  set output [[$inst findITerm $output_pin] getNet]
  set leaves [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xs {}
  set ys {}
  set leaf_arrivals {}
  foreach iterm $leaves {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    lappend leaf_arrivals [arr [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set driver ""
  foreach iterm [[[$inst findITerm $input_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set registers [dict get $group_registers $group]
  lassign [$inst getLocation] x y
  puts [format "G %-28s %-22s at(%5.1f,%5.1f) tap %-14s in %6s out %6s leaves %d span %5.1fx%5.1f leafin %s..%s regs %d mean %.1f max %.1f" \
    $group $master [um $x] [um $y] $driver [arr $group/$input_pin] [arr $group/$output_pin] [llength $leaves] \
    [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] \
    [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals] [llength $registers] \
    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [tcl::mathfunc::max {*}$registers]]
}

# LEVELS AND SINKS
report_levels
set late {}
foreach pin [dict keys $latencies] {
  set value [arr [get_full_name $pin]]
  if {$value eq "-"} {
    error "judge: no late arrival of clk at [get_full_name $pin]"
  }
  lappend late $value
}
set late [lsort -real $late]
puts [format "cts: late arrival at SS, %d sinks, %.1f to %.1f ps" [llength $late] [lindex $late 0] [lindex $late end]]
