set stage_input 3_3_place.odb
source $::env(DSE_ROOT)/flow/setup.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BYTE SUM WIRES
# Half perimeter of the nets named inside each summer; buffers added by repair carry other names.
foreach summer {u_sum u_block_sum} {
  set length 0
  set count 0
  foreach net [$block getNets] {
    if {[string match u_parser/${summer}/* [$net getName]]} {
      set box [$net getTermBBox]
      incr length [expr {[$box dx] + [$box dy]}]
      incr count
    }
  }
  puts [format "measure: %s %d nets, %.2f mm" $summer $count [expr {$length / 1000.0 / $dbu}]]
}

# PARSER REGISTER GROUPS
proc group_cells {group} {
  set cells {}
  foreach cell [get_cells u_parser/${group}*] {
    if {[regexp "^u_parser/${group}\\\\?\\\[" [get_full_name $cell]] && [string match SDFH* [get_property $cell ref_name]]} {
      lappend cells $cell
    }
  }
  return $cells
}

foreach group {w0 w1 offset ingress_16 r_data_32 lease yiaddr end_offset record_step} {
  set into 1e9
  set out 1e9
  foreach cell [group_cells $group] {
    set into [expr {min($into, [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max])}]
    set out [expr {min($out, [get_property [get_pins -of_objects $cell -filter "lib_pin_name == QN"] slack_max])}]
  }
  puts [format "measure: %-12s worst setup slack into D %7.1f ps, from QN %7.1f ps" $group $into $out]
}

# PARSER ENDPOINTS
sta::redirect_string_begin
report_checks -path_delay max -path_group clk -scenes slow -format end -group_path_count 1000000 -endpoint_path_count 1
set text [sta::redirect_string_end]
set worst ""
set total 0.0
foreach line [split $text "\n"] {
  if {[regexp {^(u_parser/\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where $endpoint
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
}
puts [format "measure: parser endpoints worst %s ps at %s, total negative %.1f ps" $worst $where $total]
