# CLOSING ROUND OF THE FROZEN BUILD
# On the mended RTL the last fixes left setup at SS at -23.6 ps on 9 endpoints, all in u_parser,
# and hold at FF at -0.2 ps on one scan input. The closing round's sizing (eco_close.tcl) judged
# its edits at -14.5 ps and read -61.6 ps once routed (R28): it had sized the buffers of one
# select tree (place9512 from BUFx5 to BUFx16f, place9515 from BUFx6f to BUFx12f) and swapped pins
# on one of its loads. Each resized cell's nets are routed again, and these two came back 13.7 and
# 26.4 um longer (107.9 and 108.7 um before), so that the wire delay into place9510 rose from 69.1
# to 98.7 ps and u_parser/offset[10] went from -4.5 to -61.6 ps. Two edits here:
#
# LONG WIRES ON FAILING PATHS
# The worst paths spend much of their delay in a few long wires that run on M2 and M3: 114.9 ps
# from place6990 to u_parser/u_block_sum/_1569_ (net6990, 152 um, 55 um of it on M2) and 105.4 ps
# into u_parser/rebuffer19847 (u_parser/net9603, 133 um). Sizing cannot shorten them. Each input
# pin of a path below the setup margin at SS whose wire delay exceeds CLOSE_WIRE_PS (40 ps) gets
# a buffer halfway between the net's driver and the pin, so that each half carries about a
# quarter of the wire's delay; the round's legalization moves it to the nearest free site. Only
# nets of at most CLOSE_SPLIT_FANOUT (8) loads are split. In a trial on R28's last fixes, the
# splits on net6990 (2 loads) and net9603 (7) took u_parser/sum_hold[19] from -23.6 to -4.2 ps
# and u_parser/r_valid_life[20] from -20.0 to +17.6 ps once routed, but the one on
# u_parser/net9512 (41 loads) left the wire to the new buffer carrying the other 40 loads and
# took u_parser/offset[10] from -4.5 to -40.6 ps.
proc close_slow_wires {margin limit fanout cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [expr {$margin * 1e-12}] -fields {input_pin} -digits 1
  set text [sta::redirect_string_end]
  # On an input pin's line the delay is the wire's.
  set groups {}
  foreach line [split $text \n] {
    if {![regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line \
            -> delay time pin master]} {
      continue
    }
    if {$delay < $limit} {
      continue
    }
    set pin [string map {[ \\[ ] \\]} $pin]
    if {[get_property [get_pins $pin] direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] - 1 > $fanout} {
      puts [format "close: %.1f ps of wire into %s on %s, left: %d loads" $delay $pin [$net getName] \
        [expr {[llength [$net getITerms]] - 1}]]
      continue
    }
    if {![dict exists $groups [$net getName]] || [lsearch -exact [dict get $groups [$net getName]] $pin] < 0} {
      dict lappend groups [$net getName] $pin
      puts [format "close: %.1f ps of wire into %s on %s" $delay $pin [$net getName]]
    }
  }
  set count 0
  dict for {net_name names} $groups {
    set net [$block findNet $net_name]
    set box [[[$net getFirstOutput] getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set load_x 0.0
    set load_y 0.0
    foreach name $names {
      set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
      set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $names]}]
      set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $names]}]
    }
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name close_split_ -net_name close_split_net_
    incr count
    puts [format "close: a buffer at (%.1f, %.1f) um ahead of %s on %s" $x $y [join $names {, }] $net_name]
  }
  puts "close: $count buffers on long wires"
}
proc close_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
close_slow_wires $::env(ECO_SETUP_MARGIN) [close_setting CLOSE_WIRE_PS 40] \
  [close_setting CLOSE_SPLIT_FANOUT 8] BUFx6f_ASAP7_75t_SL

# SIZING AWAY FROM LONG NETS
# The script is sourced at the round's top level, so its own variables start with close_.
# A cell with a pin on a signal net whose cells span more than CLOSE_LONG_NET um (half perimeter
# of the cell centres, 50 by default) is not sized, so that only short nets are routed again,
# where a detour costs little. Setup is then sized and hold repaired as in eco_close.tcl.
proc close_long_net_cells {limit} {
  set block [ord::get_db_block]
  set cells {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$span < $limit * [$block getDbUnitsPerMicron]} {
      continue
    }
    incr nets
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  foreach name [dict keys $cells] {
    [$block findInst $name] setDoNotTouch 1
  }
  puts "close: $nets nets span over $limit um; [dict size $cells] cells on them left unsized"
  return [dict keys $cells]
}
set close_kept [close_long_net_cells [close_setting CLOSE_LONG_NET 50]]
repair_timing -setup -sequence sizeup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
# Hold repair inserts buffers ahead of loads, and stops (RSZ-3009) where every load is held.
foreach close_name $close_kept {
  [[ord::get_db_block] findInst $close_name] setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
refresh_parasitics
