set stage_input 3_2_stitch.odb
source $::env(DSE_ROOT)/flow/setup.tcl
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Clocks are ideal until the tree is built, so only setup is repaired here.
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES OF ADDED CELLS
global_connect

write_db $::env(BUILD_DIR)/3_3_place.odb
