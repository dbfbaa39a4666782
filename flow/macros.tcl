read_db $::env(BUILD_DIR)/2_2_pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] == 0} {
    error "macros: no instance of $master"
  }
  return [lsort -dictionary $found]
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

# Bank order follows the names: way 0 slot 0, way 0 slot 1, way 1 slot 0, way 1 slot 1.
lassign [macros_of fakeram_256x128] w0s0 w0s1 w1s0 w1s1
lassign [macros_of fakeram7_256x32] n0s0 n0s1 n1s0 n1s1
lassign [macros_of fakeram7_64x256] store0 store1

# SIZES FROM THE LEF
proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}
lassign [size_of fakeram_256x128] wide_width wide_height
lassign [size_of fakeram7_256x32] narrow_width narrow_height
lassign [size_of fakeram7_64x256] store_width store_height

# Each pair faces its pins (the left edge in R0) across a shared channel. Backs of neighbouring
# pairs stand two halos apart, so no row is left between them.
set halo 2.0
set channel 20.0
set back [expr {2 * $halo}]

# TABLE ROW, NORTH EDGE
# W0S0 MY | ch0 | W0S1 R0, then the 256x32 stacks around chC, then W1S0 MY | ch1 | W1S1 R0.
set row_width [expr {4 * $wide_width + 2 * $narrow_width + 3 * $channel + 2 * $back}]
set x [expr {($core_left + $core_right - $row_width) / 2}]

# The narrow SRAMs take their supply from the M5 straps that cross their M4 pins. A pair of
# straps (VSS then VDD, 0.312 um together) repeats every 5.4 um from 0.24 um inside the core's
# west edge, as pdngen lays it (flow/pdn.tcl), so an 8.36 um macro is crossed by one pair or two.
# With one, the upper narrow SRAM of way 1 read 2.05% of static drop against 2% (run R11). The
# row moves west by the whole sites that leave the most room around two pairs on both stacks.
# flow/pdn.tcl counts the straps that were laid and stops if any SRAM has fewer.
set strap_pitch 5.4
set strap_first [expr {$core_left + 0.24}]
set strap_pair 0.312
set site 0.054
# Room left between a macro's edges and the outermost of the strap pairs that cross it, or a
# negative figure when fewer than two pairs cross it.
proc strap_room {left width first pitch pair} {
  set k [expr {int(ceil(($left - $first) / $pitch - 1e-9))}]
  set west [expr {$first + $k * $pitch - $left}]
  set east [expr {$left + $width - ($first + ($k + 1) * $pitch + $pair)}]
  return [expr {min($west, $east)}]
}
set n0_offset [expr {2 * $wide_width + $channel + $back}]
set n1_offset [expr {$n0_offset + $narrow_width + $channel}]
set best_shift -1
set best_room -1.0
for {set shift 0} {$shift * $site <= $strap_pitch} {incr shift} {
  set room [expr {min([strap_room [expr {$x + $n0_offset - $shift * $site}] $narrow_width \
    $strap_first $strap_pitch $strap_pair], [strap_room [expr {$x + $n1_offset - $shift * $site}] \
    $narrow_width $strap_first $strap_pitch $strap_pair])}]
  if {$room > $best_room + 1e-9} {
    set best_room $room
    set best_shift $shift
  }
}
if {$best_room < 0} {
  error "macros: no row position gives both narrow stacks two M5 strap pairs"
}
set shift $best_shift
set x [expr {$x - $shift * $site}]
puts "macros: table row moved [format %.3f [expr {$shift * $site}]] um west, [format %.3f $best_room] um\
  between each narrow SRAM's edges and its outer M5 strap pairs"
set wide_y [expr {$core_top - $wide_height}]

place $w0s0 $x $wide_y MY
set x [expr {$x + $wide_width + $channel}]
place $w0s1 $x $wide_y R0
set x [expr {$x + $wide_width + $back}]

# The stacked pairs stand one 2.16 um step apart. Abutted, the lowest pin of the upper macro lies
# 48 nm above the lower one's M4 blockage, too close for the via and end-of-line rules of its
# wire, and the router left M4 spacing markers there (R09). The step keeps both on the track grid.
set stack_gap 2.16
set upper_y [expr {$core_top - $narrow_height}]
set lower_y [expr {$upper_y - $stack_gap - $narrow_height}]
place $n0s0 $x $upper_y MY
place $n0s1 $x $lower_y MY
set x [expr {$x + $narrow_width + $channel}]
place $n1s0 $x $upper_y R0
place $n1s1 $x $lower_y R0
set x [expr {$x + $narrow_width + $back}]

place $w1s0 $x $wide_y MY
set x [expr {$x + $wide_width + $channel}]
place $w1s1 $x $wide_y R0

# FRAME STORE, SOUTH EDGE
# F0 MY | chF | F1 R0, west of centre, with rx between it and the west edge.
set x [expr {$core_left + 24.0}]
place $store0 $x $core_bottom MY
set x [expr {$x + $store_width + $channel}]
place $store1 $x $core_bottom R0

if {$lower_y - $halo < $core_bottom + $store_height + $halo} {
  error "macros: the table row and the frame store overlap"
}

# CHANNEL MOUTHS
# Soft blockages keep global placement off the open end of each channel, where the wires into
# the channel meet and global routing would overflow.
proc soft_blockage {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

set mouth 4.0
foreach name [list $w0s0 $n0s1 $w1s0] {
  set box [[$block findInst $name] getBBox]
  set left [expr {double([$box xMax]) / $dbu + $halo}]
  set right [expr {$left + $channel - 2 * $halo}]
  soft_blockage $left [expr {$wide_y - $mouth}] $right [expr {$wide_y + $mouth}]
}
set box [[$block findInst $store0] getBBox]
set left [expr {double([$box xMax]) / $dbu + $halo}]
set top [expr {$core_bottom + $store_height}]
soft_blockage $left [expr {$top - $mouth}] [expr {$left + $channel - 2 * $halo}] [expr {$top + $mouth}]

write_db $::env(BUILD_DIR)/2_3_macros.odb
