read_db $::env(BUILD_DIR)/2_3_macros.odb

# TAPS, END CAPS AND ROWS AROUND MACROS
# The halo matches the macro placement, so rows stop 2 um short of every macro and no row is
# left in the gaps between macro backs. Rows shorter than 14 um would get no tap, so they go.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0 \
  -row_min_width 14.0

write_db $::env(BUILD_DIR)/2_4_taps.odb
