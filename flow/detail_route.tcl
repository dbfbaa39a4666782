set stage_input 5_1_grt.odb
source $::env(DSE_ROOT)/flow/setup.tcl
file mkdir $::env(BUILD_DIR)/reports

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(BUILD_DIR)/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $::env(BUILD_DIR)/reports/5_2_antennas.rpt

write_db $::env(BUILD_DIR)/5_2_route.odb
