read_db $::env(BUILD_DIR)/5_2_route.odb

# FILLERS
# Plain fillers only: decap cells added after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_3_fill.odb
