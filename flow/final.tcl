set stage_input 5_3_fill.odb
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
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc
set_propagated_clock [all_clocks]

# REPORTS
set summary [open $::env(BUILD_DIR)/reports/6_final_timing.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set path [find_timing_paths -path_delay $side -corner $corner]
    set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    puts $summary "$corner $side worst slack $slack"
  }
}
close $summary
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
