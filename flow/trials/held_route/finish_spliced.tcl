# DESIGN
set trial $::env(TRIAL_DIR)
set ::env(BUILD_DIR) $trial
set stage_input 5_4_fix_spliced.odb
source $::env(DSE_ROOT)/flow/setup.tcl

# ANTENNAS
check_antennas -report_file $trial/5_4_fix_trial_antennas.rpt

# FILLERS
# The same steps as the repair round's after its detailed route.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $trial/5_4_fix_trial.odb

