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

# TIMING REPAIR
# Pin swaps are left out, since they change a net's pins without moving or changing a cell, and
# the rerouting below finds its nets by the cells that changed.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -skip_pin_swap -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin 5 -allow_setup_violations -skip_pin_swap
detailed_placement
check_placement -verbose

# REROUTING
# Every net of an added, resized or moved cell loses its wires, so that the router lays them again.
set touched {}
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "repair: [dict size $touched] nets on changed cells, $rerouted unrouted for the router"
global_route -end_incremental -congestion_report_file $reports/5_3_repair_congestion.rpt
global_connect

detailed_route \
  -output_drc $reports/5_3_repair_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

write_db $::env(BUILD_DIR)/5_3_repair.odb
