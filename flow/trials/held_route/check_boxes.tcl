# DESIGN
set trial $::env(TRIAL_DIR)
set input [file normalize $::env(CHECK_INPUT)]
set label [file rootname [file tail $input]]
set ::env(BUILD_DIR) [file dirname $input]
set stage_input [file tail $input]
source $::env(DSE_ROOT)/flow/setup.tcl

# The checker reads the guides of every net, which took a full check of the die above 26 GB;
# it needs only the gcell grid.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}

# DESIGN RULES
# Boxes round the touched nets' wires, 2 um wider, in database units.
set boxes {
  rx     {15500 74500 25500 87500}
  parser {58900 75300 63900 88300}
  clock  {116900 40900 187900 67000}
  middle {107700 83800 120500 105100}
  south  {114500 17100 120500 36100}
}
foreach {name box} $boxes {
  drt::check_drc -box $box -output_file $trial/${label}_${name}_drc.rpt
  set report [open $trial/${label}_${name}_drc.rpt]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "check: $label $name $count markers"
}
