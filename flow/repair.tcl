set stage_input 5_2_route.odb
source $::env(DSE_ROOT)/flow/setup.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# EXTRACTION
# The repair works from the routed wires, extracted as in the final stage.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/5_3_repair_before.spef
read_spef -corner slow $reports/5_3_repair_before.spef
read_spef -corner fast $reports/5_3_repair_before.spef

set ::clock_tree_built 1
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc
set_propagated_clock [all_clocks]

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/5_3_repair_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $reports/5_3_repair_hold_before.txt

# CHANGE TRACKING
# The global route is renewed for the nets of added, resized or moved cells. Pin swaps are left
# out of the repair, since they change a net's pins without changing a cell.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

global_route -start_incremental

# SKEW TRIM
# The extracted tree is about 27 ps more skewed than its placement estimate (R08), so groups
# whose earliest register arrives at SS more than 70 ps before the latest register get delay
# buffers at their gate or group buffer, about 20 ps each and at most three. The pads sit at the
# clock pin, so their own wires are short, and they go in once, from one extraction.
proc group_of {pin} {
  set net [$pin net]
  for {set depth 0} {$depth < 8} {incr depth} {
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

set earliest {}
set latest 0.0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set arrival [expr {[dict get $corners slow] * 1e12}]
  set latest [expr {max($latest, $arrival)}]
  set group [group_of $pin]
  if {$group ne "" && (![dict exists $earliest $group] || $arrival < [dict get $earliest $group])} {
    dict set earliest $group $arrival
  }
}
set dbu [$block getDbUnitsPerMicron]
set trims 0
dict for {group arrival} $earliest {
  set count [expr {min(3, int(ceil(($latest - 70.0 - $arrival) / 20.0)))}]
  set inst [$block findInst $group]
  set pin_name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins "$group/$pin_name"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_trim_$trims -net_name clock_trim_$trims
    incr trims
  }
}
puts [format "repair: latest register at %.1f ps, %d trim buffers" $latest $trims]

# TIMING REPAIR
repair_design
repair_timing -setup -skip_last_gasp -skip_pin_swap -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin 5 -allow_setup_violations -skip_pin_swap
detailed_placement
check_placement -verbose

# REROUTING
# The detailed router lays every net again from its guides, and on a routed database it kept the
# old wires as well (2.4 million markers in the first round of R09). So every signal wire is
# destroyed, and the global route is renewed only for the nets of changed cells.
set changed 0
dict for {name state} [cell_states] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed
  }
}
set unrouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "repair: $changed cells added or changed, $unrouted nets unrouted for the router"
global_route -end_incremental -congestion_report_file $reports/5_3_repair_congestion.rpt
global_connect

# The two markers at the joins of the stacked narrow SRAMs survive every round (R08), so the
# router stops after twelve rounds rather than the default 64.
detailed_route \
  -output_drc $reports/5_3_repair_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter 12 \
  -verbose 1

write_db $::env(BUILD_DIR)/5_3_repair.odb
