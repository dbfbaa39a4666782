read_db $::env(BUILD_DIR)/5_2_route.odb

# FILLERS
# Rows hold cells of three threshold implants, and each gap takes a filler of its neighbours'
# implant. Plain fillers only: decap cells added after routing can break spacing to the wires.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_3_fill.odb
