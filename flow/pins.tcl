read_db $::env(BUILD_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Buses stay in bit order, in groups no larger than one section of the pin placer.
proc keep_order {names} {
  for {set i 0} {$i < [llength $names]} {incr i 64} {
    set_io_pin_constraint -group -order -pin_names [lrange $names $i [expr {$i + 63}]]
  }
}

proc span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# FRAME IN, WEST
# The frame streams sit low on their edges, level with rx, the frame store and tx.
set_io_pin_constraint -region [span left [expr {0.05 * $height}] [expr {0.65 * $height}]] -pin_names [port_names s_axis_*]
keep_order [port_names s_axis_*]

# FRAME OUT, EAST
set_io_pin_constraint -region [span right [expr {0.05 * $height}] [expr {0.65 * $height}]] -pin_names [port_names m_axis_*]
keep_order [port_names m_axis_*]

# SOURCE GUARD, NORTH OVER THE CENTRE
set centre [expr {$width / 2}]
set_io_pin_constraint -region [span top [expr {$centre - 24}] [expr {$centre + 24}]] -pin_names [port_names sg_*]
keep_order [port_names sg_*]

# CLOCK AT THE SOUTHWEST CORNER
set_io_pin_constraint -region [span bottom 2.2 4.0] -pin_names clk

# RING, RESETS AND TEST, SOUTH WEST HALF
set_io_pin_constraint -region [span bottom 6.0 [expr {0.45 * $width}]] \
  -pin_names [port_names ring_clk rst_n ring_rst_n test_mode scan_en scan_in* scan_out* ring_in_* ring_out_*]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

write_db $::env(BUILD_DIR)/2_2_pins.odb
