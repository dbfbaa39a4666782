# Counts the M5 straps of VDD and VSS that cross each SRAM of the loaded database, and stops with
# an error if any SRAM is crossed by fewer than two of either net. One strap of a net over a
# narrow SRAM left 2.05% of static drop against 2% (run R11). Sourced by flow/pdn.tcl after
# pdngen; `make check-straps-fails` runs it on a database from before the fix, where it must fail.
# A strap counts when it covers at least nine tenths of the macro's height within its width.
proc strap_check_straps {net} {
  set found {}
  set netobj [[ord::get_db_block] findNet $net]
  if {$netobj eq "NULL"} {
    error "straps: no net $net"
  }
  foreach swire [$netobj getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $found
}

proc strap_check {} {
  set block [ord::get_db_block]
  set straps(VDD) [strap_check_straps VDD]
  set straps(VSS) [strap_check_straps VSS]
  set short {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach net {VDD VSS} {
      set xs {}
      foreach strap $straps($net) {
        lassign $strap left right bottom top
        set overlap [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
        if {$left >= [$box xMin] && $right <= [$box xMax] && $overlap >= 0.9 * $height} {
          lappend xs $left
        }
      }
      set count [llength [lsort -unique $xs]]
      puts "straps: [$inst getName] crossed by $count $net straps on M5"
      if {$count < 2} {
        lappend short "[$inst getName] $net $count"
      }
    }
  }
  if {$macros == 0} {
    error "straps: the database has no macro"
  }
  if {[llength $short] > 0} {
    error "straps: SRAMs crossed by fewer than two M5 straps of a net: $short"
  }
  puts "straps: all $macros SRAMs are crossed by two or more M5 straps of VDD and VSS"
}

strap_check
