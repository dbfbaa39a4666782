# The frozen build's last stage before this one is the last fixes (5_4_fix.odb); the late-kit
# ECO ends on its round (5_3_fill.odb).
set stage_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_3_fill.odb"}]
source $::env(DSE_ROOT)/flow/setup.tcl
set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
global_connect
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v

# PICTURE
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/6_final.png

# EXTRACTION
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef

# The kit has one RC set, read once for each corner.
read_spef -corner slow $::env(BUILD_DIR)/6_final.spef
read_spef -corner fast $::env(BUILD_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc
set_propagated_clock [all_clocks]

# REPORTS
set reports $::env(BUILD_DIR)/reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $reports/6_final_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $reports/6_final_hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format end > $reports/6_final_hold_slow.txt
report_checks -path_delay max -scenes fast -group_path_count 5 -format end > $reports/6_final_setup_fast.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
