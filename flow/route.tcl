set stage_input 4_cts.odb
source $::env(DSE_ROOT)/flow/setup.tcl
file mkdir $::env(BUILD_DIR)/reports

# The clocks are propagated ahead of the estimate, which leaves out the nets of an ideal clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc

# GLOBAL ROUTE
# Between x = 79 and 113 um the frame store and the west table stacks leave only a 14 um gap on
# M1 to M4, so the east-west traffic crosses the macros on M6. M6 keeps its whole capacity and
# M4 most of it, which took the overflow from 5,617 to 51 in five rounds.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.25
pin_access

# Without -allow_congestion the router stops on any overflow left, so detailed routing never
# starts on a congested guide set.
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# INCREMENTAL REPAIR
# Slew and capacitance, then setup and hold with the global-route parasitics. The first pass
# (R06) left setup out, since on a clock then missed by 200 ps it could leave the detailed router
# stopping with DRT-9419; the tree of R07 ends near zero, so setup is repaired here with a short
# budget. SKIP_INCREMENTAL_REPAIR=1 leaves out the whole block.
# The margins cover what R09 found after extraction: setup 15.7 ps worse than at global route
# (-58.8 against -43.1 ps), and 239 pins over the 320 ps slew limit where the estimate saw none.
if {![info exists ::env(SKIP_INCREMENTAL_REPAIR)] || !$::env(SKIP_INCREMENTAL_REPAIR)} {
  repair_design -slew_margin 20 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion_design.rpt

  # Setup repair had six passes an endpoint in R13 and stopped at -108.1 ps with 11 endpoints
  # left, all at its first attempt on them; it gets twenty here.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 20 -skip_last_gasp -repair_tns 100 -max_passes 20

  # USEFUL SKEW
  # Endpoints that the repair leaves failing get a later capture clock where their group has the
  # hold and launch slack for it (skew_pads.tcl). R13's worst path was captured 57 ps ahead of its
  # launch behind a gate copy, with 52 ps of hold slack at FF.
  source $::env(DSE_ROOT)/flow/skew_pads.tcl
  skew_pads 3 24 128 {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion_hold.rpt

  # The incremental routes above lengthen some nets round the table row, after the slew repair:
  # R13 ended this stage with 120 slew misses at these parasitics (u_learner/_09616_/A2 at
  # 789 ps), and 211 once routed. Slew and capacitance are repaired again on the final routes.
  estimate_parasitics -global_routing
  puts "route: [sta::max_slew_violation_count] slew misses after the incremental routes"
  repair_design -slew_margin 20 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion_slew.rpt

  # The new buffers shorten paths, so hold is repaired once more on their routes.
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion_last.rpt
  global_connect

  estimate_parasitics -global_routing
  puts "route: [sta::max_slew_violation_count] slew misses at the end of the stage"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
check_placement -verbose

write_db $::env(BUILD_DIR)/5_1_grt.odb
