set stage_input 2_6_scan.odb
source $::env(DSE_ROOT)/flow/setup.tcl

# GLOBAL PLACEMENT
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

write_db $::env(BUILD_DIR)/3_1_global.odb
