# Bad case for flow/strap_check.tcl: moves the upper narrow SRAM of way 1 so that its west edge
# lies 1 um east of a VSS strap on M5. The next pair then starts 4.4 um further on and ends
# 5.7 um from the edge, so only one pair of the 5.4 um grid crosses the 8.36 um macro.
read_db $::env(BUILD_DIR)/2_5_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst {u_table/u_way1/g_slot\[0\].u_narrow/u_macro}]
if {$inst eq "NULL"} {
  error "straps case: no upper narrow SRAM of way 1"
}
set box [$inst getBBox]
set strap ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire xMin] >= [$box xMin]} {
      if {$strap eq "" || [$wire xMin] < $strap} {
        set strap [$wire xMin]
      }
    }
  }
}
if {$strap eq ""} {
  error "straps case: no VSS strap east of the macro's edge"
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {$strap + $dbu}] [$box yMin]
puts "straps case: [$inst getName] moved to x [expr {double($strap + $dbu) / $dbu}] um"
source $::env(DSE_ROOT)/flow/strap_check.tcl
