read_db $::env(BUILD_DIR)/2_5_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and flavour. OpenROAD's scan_replace fails on
# this kit, so the swap is done here: a new instance under the old name takes over CLK, D and
# QN, SE goes to scan_en and SI waits for the stitching after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFH twin for $name"
  }
  set flop [$inst getName]
  $inst rename "${flop}.plain"
  set scan [odb::dbInst_create $block $twin $flop]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

global_connect

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan_swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
  error "scan_swap: $left flops have no scan twin"
}

write_db $::env(BUILD_DIR)/2_6_scan.odb
