set stage_input 4_0_built.odb
source $::env(DSE_ROOT)/flow/setup.tcl
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.25
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# LEVELS
proc arr {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock scene
    if {$clock eq "clk" && $scene eq "slow"} { return [format %.1f [expr {$seconds * 1e12}]] }
  }
  return "-"
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# per tap: load count, arrival at tap out, min/max at head inputs
foreach tap [lsort -dictionary [lmap i [$block getInsts] {expr {[string match clock_tap_* [$i getName]] ? [$i getName] : [continue]}}]] {
  set inst [$block findInst $tap]
  set net [[$inst findITerm Y] getNet]
  set loads [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
  set a [lmap it $loads {arr [[$it getInst] getName]/[[$it getMTerm] getName]}]
  lassign [$inst getLocation] x y
  puts [format "%s at (%.0f,%.0f) loads %d tapY %s heads %s..%s slewY %.1f" $tap [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] [llength $loads] [arr $tap/Y] [tcl::mathfunc::min {*}$a] [tcl::mathfunc::max {*}$a] [expr {[get_property [get_pins $tap/Y] slew_max]}]]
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
  foreach {level pattern} {trunk clock_trunk_1/A root clock_root/A halves clock_half_*/A
                           quadrants clock_quadrant_?_?/A columns clock_quadrant_*_column_*/A taps clock_tap_*/A} {
    set values [lmap pin [get_pins $pattern] {arrival_ps [get_full_name $pin]}]
    puts [format "cts: %-9s arrival at SS %.1f to %.1f ps" $level [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
  set means [dict values [group_latencies]]
  puts [format "cts: register groups, mean arrival at SS %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means]]
}

set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^clock_(trunk|root|half|quadrant|tap)} $name]} { continue }
  set layers {}
  foreach guide [$net getGuides] { dict incr layers [[$guide getLayer] getName] }
  puts "guides $name $layers"
}
report_levels
