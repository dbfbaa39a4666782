# DESIGN
# setup.tcl reads its database from BUILD_DIR, as in the repair round's route session.
set trial $::env(TRIAL_DIR)
set ::env(BUILD_DIR) $trial
set stage_input held.odb
source $::env(DSE_ROOT)/flow/setup.tcl

# DETAILED ROUTE
# Every net but the touched ones is special here, so the router keeps their wires as obstacles.
detailed_route \
  -output_drc $trial/held_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
puts "route: [drt::detailed_route_num_drvs] markers"

write_db $trial/held_routed.odb
