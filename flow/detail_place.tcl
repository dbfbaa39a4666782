set stage_input 3_2_stitch.odb
source $::env(DSE_ROOT)/flow/setup.tcl
source $::env(DSE_ROOT)/flow/sinks.tcl
set block [ord::get_db_block]

# TIE CELLS
# Synthesis leaves one tie cell for up to 90 pins across 76 um, and no repair buffers a constant:
# all 152 slew misses of R11's first pass hung on seven of them. Each load gets a tie cell of its
# own beside it while the placement is still open.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Clocks are ideal until the tree is built, so only setup is repaired here. Repaired to zero,
# R11's worst path lost 95 ps between placement and extraction: about 68 ps of skew between the
# launch and capture groups, the rest in routed wires. The margin keeps most of that in hand.
repair_timing -setup -skip_last_gasp -setup_margin 50
detailed_placement

# CLOCK GATE COPIES
# A gate whose registers spread wider than the group span of the clock plan is copied once for
# each part, and every copy shares the enable and the test input. The tree then reaches each
# part on its own, and no gate's wires cross the die (the learner's entries reach from x = 3 to
# 211 um, R09).
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    incr copies [llength [split_gate $inst [microns 60]]]
  }
}
puts "place: $gates clock gates become $copies"
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES OF ADDED CELLS
global_connect

write_db $::env(BUILD_DIR)/3_3_place.odb
