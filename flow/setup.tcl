# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
# The flow works at SS and FF. The clock check adds TT by DSE_CORNERS.
set corners [expr {[info exists ::env(DSE_CORNERS)] ? $::env(DSE_CORNERS) : {slow SS fast FF}}]
define_corners {*}[dict keys $corners]
foreach {corner speed} $corners {
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $speed]
    }
  }
  foreach memory {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}

# DESIGN AND CONSTRAINTS
read_db $::env(BUILD_DIR)/$stage_input
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc

# PARASITIC ESTIMATES
# Clock wires are estimated from the routed tree of R09. Its 28.5 mm of clock wire lay 56% on M2
# and M3 (nearly all leaf nets) and 44% on M4 to M7, 0.172 fF/um by length, 1.19 times the
# installed kit's clock figure of 0.144549 fF/um. With 28 ohm/um the estimate on the R09 database
# gives the extracted insertion at SS within 0.1 ps (380.9 against 381.0), where M5 alone
# (19.3 ohm/um) gave 348.5 and the length-weighted 30.7 ohm/um gave 391.0.
# The capacitance is scaled from the clock figure of the kit that is loaded, so that a kit update
# reaches the clock estimate as it reaches the signal one.
source $platform/setRC.tcl
set kit_clock_capacitance ""
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_wire_rc\s+-clock\s.*-capacitance\s+(\S+)} $line -> value]} {
    set kit_clock_capacitance $value
  }
}
close $rc_file
if {![string is double -strict $kit_clock_capacitance]} {
  error "setup: no clock wire capacitance in $platform/setRC.tcl"
}
set_wire_rc -clock -resistance 2.80E-02 -capacitance [expr {1.72E-01 * ($kit_clock_capacitance / 1.44549E-01)}]

# ROUTING LAYERS
# M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}
