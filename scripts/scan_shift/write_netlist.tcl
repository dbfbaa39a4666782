read_db $::env(BUILD_DIR)/3_3_place.odb
write_verilog $::env(BUILD_DIR)/scan_shift/3_3_place.v
