read_db $::env(BUILD_DIR)/2_6_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

source [file dirname [info script]]/boxes.tcl

proc bit_of {name} {
  if {![regexp {\[([0-9]+)\\?\]} $name -> bit]} {
    return -1
  }
  return $bit
}

set members [dict create]
dict for {group insts} [parser_registers $block] {
  foreach inst $insts {
    dict lappend members $group [list [bit_of [$inst getName]] $inst]
  }
}

proc ordered {members groups} {
  set order {}
  if {[lrange $groups 0 1] eq {w0 w1}} {
    set w0 [lsort -integer -index 0 [dict get $members w0]]
    set w1 [lsort -integer -index 0 [dict get $members w1]]
    for {set lane 0} {$lane < 32} {incr lane} {
      foreach entry [concat [lrange $w0 [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
                           [lrange $w1 [expr {8 * $lane}] [expr {8 * $lane + 7}]]] {
        lappend order [lindex $entry 1]
      }
    }
    set groups [lrange $groups 2 end]
  }
  foreach group $groups {
    foreach entry [lsort -integer -index 0 [dict get $members $group]] {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

set orients [dict create]
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}

# PACKING
# Rows of the box in turn, east on even rows and west on odd ones, with the spare sites of each
# row spread evenly between its registers.
foreach {name box groups} $boxes {
  lassign $box x0 y0 x1 y1
  set insts [ordered $members $groups]
  set rows [expr {($y1 - $y0) / $row_height}]
  set sites [expr {($x1 - $x0) / $site}]
  set per_row [expr {int(ceil(double([llength $insts]) / $rows))}]
  set index 0
  for {set row 0} {$row < $rows && $index < [llength $insts]} {incr row} {
    set chunk [lrange $insts $index [expr {$index + $per_row - 1}]]
    incr index [llength $chunk]
    set used 0
    foreach inst $chunk {
      incr used [expr {[[$inst getMaster] getWidth] / $site}]
    }
    if {$used > $sites} {
      error "preplace: row $row of $name needs $used sites, $sites free"
    }
    set gap [expr {($sites - $used) / [llength $chunk]}]
    if {$row % 2} {
      set chunk [lreverse $chunk]
    }
    set x [expr {$x0 + ($gap / 2) * $site}]
    set y [expr {$y0 + $row * $row_height}]
    foreach inst $chunk {
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [expr {[[$inst getMaster] getWidth] + $gap * $site}]
    }
  }
  if {$index < [llength $insts]} {
    error "preplace: $name holds [llength $insts] registers, only $index placed"
  }
  puts "preplace: $name, [llength $insts] registers in $rows rows of $sites sites, $per_row a row"
}

write_db $::env(BUILD_DIR)/2_6_scan.odb
