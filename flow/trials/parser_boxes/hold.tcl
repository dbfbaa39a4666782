read_db $::env(BUILD_DIR)/3_1_global.odb
set block [ord::get_db_block]
source [file dirname [info script]]/boxes.tcl

# REGIONS AFTER GLOBAL PLACEMENT
# The registers stood fixed in their boxes through global placement. From here they may move,
# but only inside the same boxes, so that repair and legalization keep each group together.
set owner [dict create]
foreach {name box groups} $boxes {
  set region [odb::dbRegion_create $block parser_$name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region parser_$name]
  foreach register $groups {
    dict set owner $register $group
  }
}

set count 0
dict for {register insts} [parser_registers $block] {
  if {[dict exists $owner $register]} {
    foreach inst $insts {
      [dict get $owner $register] addInst $inst
      $inst setPlacementStatus PLACED
      incr count
    }
  }
}
puts "hold: $count registers released into [expr {[llength $boxes] / 3}] regions"
write_db $::env(BUILD_DIR)/3_1_global.odb
