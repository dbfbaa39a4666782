# BANNED CELLS
source $::env(DSE_ROOT)/flow/eco_replace.tcl
replace_banned_cells [read_ban_list $::env(ECO_BAN_LIST)]

# REPAIR UNDER THE RAISED CAPACITANCE
# Setup is repaired by threshold swaps alone, which keep every cell and wire in place. In R12
# size-ups and buffers took the ECO from -142.3 ps (the frozen build under the raised
# capacitance) to -164.4 ps once their nets were routed again.
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
