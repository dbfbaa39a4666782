set stage_input 3_3_place.odb
source $::env(DSE_ROOT)/flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(DSE_ROOT)/flow/sinks.tcl

# A clock buffer centred on a point, driving a new clock net.
proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Below each gate or group buffer, a level of mid buffers and then a level of leaves, so that
# every register sits at the same depth. Leaves take 24 sinks within 20 um, which holds the
# clock-pin slew down. Each mid buffer drives up to eight leaves and stands halfway between the
# centre of all the leaves, where the gate goes, and the centre of its own: the gate then sees
# short wires and a light load, and the mids drive the rest of the way out to widely spread
# leaves (R07). Returns the number of mids and the centre.
proc add_leaves {net prefix} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set count 0
  set inputs {}
  foreach cluster [split_sinks $sinks 24 [microns 20]] {
    lassign [centre_of $cluster] x y
    set leaf [add_buffer BUFx12f_ASAP7_75t_SL ${prefix}_leaf_$count $net $x $y]
    set output [[$leaf findITerm Y] getNet]
    foreach sink $cluster {
      $sink disconnect
      $sink connect $output
    }
    lappend inputs [$leaf findITerm A]
    incr count
  }
  lassign [centre_of $inputs] centre_x centre_y
  set mids 0
  foreach cluster [split_sinks $inputs 8] {
    lassign [centre_of $cluster] x y
    set mid [add_buffer BUFx16f_ASAP7_75t_SL ${prefix}_mid_$mids $net \
      [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}]]
    set output [[$mid findITerm Y] getNet]
    foreach input $cluster {
      $input disconnect
      $input connect $output
    }
    incr mids
  }
  return [list $mids $centre_x $centre_y]
}

# MACRO CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well ahead of
# the registers. Their clock pins come off here and join the register tree once it is built.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend memories $inst
  }
}

# TRUNK
# clk enters at the southwest corner. Three evenly spaced buffers carry it north-east over the
# frame store to the tap, with a double-spacing rule on the wires. With two, repair put a buffer
# of its own beside the first, which then drove 90 um alone (45 ps, R10). The tree builder's root
# buffer stands at the tap, so a trunk buffer there would only add a stage (R07).
set clock_net [[$block findBTerm clk] getNet]
set clock_loads {}
foreach iterm [$clock_net getITerms] {
  lappend clock_loads $iterm
}

set trunk_points {{6 6} {33 23} {60 40}}
set input $clock_net
set trunk_nets {}
set index 0
foreach point $trunk_points {
  lassign $point x y
  set buffer [add_buffer BUFx16f_ASAP7_75t_SL clock_trunk_$index $input [microns $x] [microns $y]]
  set input [[$buffer findITerm Y] getNet]
  lappend trunk_nets $input
  incr index
}
set tap_net $input

# Double spacing only: double-width wires left non-rectangular joins on M5 and M7 that the
# router could not mend (18 Rect Only markers on the trunk nets, R08).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
assign_ndr -ndr clock_trunk -net [$clock_net getName]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# GATED GROUPS
# Each clock gate moves to the middle of its mid buffers. Gates with several mid buffers are sized
# up here, since the ICG dont-use keeps the repair from doing it. Wide groups were split into
# gate copies at placement.
set gates {}
foreach iterm $clock_loads {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set mids 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  lassign [add_leaves $gated [$gate getName]] count x y
  incr mids $count
  set drive [expr {$count <= 1 ? "ICGx1" : $count <= 2 ? "ICGx2" : $count <= 3 ? "ICGx3" : "ICGx5"}]
  $gate swapMaster [$db findMaster ${drive}_ASAP7_75t_SL]
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $tap_net
}

# FREE GROUPS
# The ungated registers are split into groups of about a gate's size, and each group gets a
# buffer where a gated group has its gate.
set free {}
foreach iterm $clock_loads {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend free $iterm
  }
}
set groups 0
foreach group [split_sinks $free 140] {
  lassign [centre_of $group] x y
  set buffer [add_buffer BUFx8_ASAP7_75t_SL clock_group_$groups $tap_net $x $y]
  set net [[$buffer findITerm Y] getNet]
  foreach sink $group {
    $sink disconnect
    $sink connect $net
  }
  lassign [add_leaves $net clock_group_$groups] count x y
  incr mids $count
  set master [$buffer getMaster]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr groups
}
puts "cts: [llength $gates] gates, $groups free groups, $mids mid buffers under the tap"

foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clock_trunk_0"} {
    error "cts: [[$iterm getInst] getName] is still on clk ahead of the trunk"
  }
}
global_connect

# BRANCHES
# The tree builder buffers only the tap net, from the tap to the gates and group buffers, and
# builds ring_clk a small tree of its own.
set ring_nets [list ring_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [[[$inst findITerm CLK] getNet] getName] eq "ring_clk"} {
    lappend ring_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets [concat [list [$tap_net getName]] $ring_nets] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets

# MACROS ONTO THE REGISTER TREE
# Each SRAM gets a leaf of its own on the nearest mid buffer of a free group, so that it sits at
# the registers' depth without loading their leaves. The leaf stands halfway to the clock pin,
# since the nearest mid can be 45 um away.
set group_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_group_[0-9]+_mid_[0-9]+$} [$inst getName]]} {
    lappend group_buffers $inst
  }
}
set index 0
foreach memory $memories {
  set pin [$memory findITerm clk]
  lassign [location_of $pin] pin_x pin_y
  set best ""
  foreach buffer $group_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  lassign [$best getLocation] best_x best_y
  set leaf [add_buffer BUFx12f_ASAP7_75t_SL [$best getName]_macro_$index [[$best findITerm Y] getNet] \
    [expr {($best_x + $pin_x) / 2}] [expr {($best_y + $pin_y) / 2}]]
  $pin connect [[$leaf findITerm Y] getNet]
  puts [format "cts: %s on %s, %.1f um away" [$memory getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect

# The clocks are propagated ahead of the estimate, which leaves out the nets of an ideal clock.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATENCY TRIM
# Small groups near the branch ends arrive well ahead of the large gated groups. Each group whose
# registers arrive at the slow corner more than 30 ps before the 90th percentile of the groups
# gets a delay buffer ahead of its gate or group buffer, one a round.
proc group_of {pin} {
  set net [$pin net]
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver instance]
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[string match ICG* [[$inst cell] name]] || [regexp {^clock_group_[0-9]+$} $name]} {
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

set pad_delay 20.0
set pads 0
for {set round 0} {$round < 5} {incr round} {
  set means [group_latencies]
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  set added 0
  dict for {group mean} $means {
    if {$target - $mean < 1.5 * $pad_delay} {
      continue
    }
    set inst [$block findInst $group]
    set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lassign [location_of $pin] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins "$group/[[$pin getMTerm] getName]"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_pad_$pads -net_name clock_pad_$pads
    incr pads
    incr added
  }
  puts [format "cts: trim round %d, target %.1f ps, %d pads added" $round $target $added]
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

detailed_placement
check_placement -verbose

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival, so the SDC is read again once the
# clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(BUILD_DIR)/4_1_tree.odb

# TIMING REPAIR
# The setup misses left at placement are in the logic, so setup repair gets a short budget, with
# the margin that global route uses for the extracted layout. Hold is repaired at both corners
# with a margin for the extracted layout.
repair_design
repair_timing -setup -skip_last_gasp -setup_margin 20 -repair_tns 20 -max_passes 4
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(BUILD_DIR)/4_cts.odb
