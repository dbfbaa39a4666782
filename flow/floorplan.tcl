read_db $::env(BUILD_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# CORE OUTLINE
# 52% of the core holds the cells and macros, at 1.6:1. The north row of table macros (84 um)
# and the south frame store (46.8 um) with their halos need 140 um of height at least.
set utilization 0.52
set aspect 1.6
set site_width 0.054

# The height is a whole number of 2.16 um steps (eight rows, 45 M4 tracks), so that macros
# flush with the core edges stand on the track grid.
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {round(sqrt($core_area / $aspect) / 2.16) * 2.16}]
  set core_width [expr {$core_height * $aspect}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
if {$core_height < 140.0} {
  error "floorplan: core height [format %.2f $core_height] um leaves no rows between the macro rows"
}

# The margin keeps the pins clear of the end caps.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
