set stage_input [expr {[info exists ::env(CLOCK_CHECK_ODB)] ? $::env(CLOCK_CHECK_ODB) : "6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_CHECK_SPEF)] ? $::env(CLOCK_CHECK_SPEF) : "$::env(BUILD_DIR)/6_final.spef"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]

if {![file exists $::env(BUILD_DIR)/$stage_input]} {
  error "clock_check: no database $::env(BUILD_DIR)/$stage_input"
}
source $::env(DSE_ROOT)/flow/setup.tcl
set failures {}

# PARASITICS
# Extracted wires are required, unless placement estimates are asked for by name. The clocks are
# propagated first, since the estimate leaves out the nets of an ideal clock.
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  estimate_parasitics -placement
} elseif {[file exists $spef]} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
} else {
  error "clock_check: no parasitics at $spef"
}

set ::clock_tree_built 1
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc

# CLOCK-PIN SLEW LIMIT
# The limit is taken from the constraints when they set one on clock paths.
set slew_limit ""
set constraints [open $::env(DSE_ROOT)/constraints/dse.sdc]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} {
    set slew_limit $value
  }
}
close $constraints
if {[info exists ::env(CLOCK_SLEW_PS)]} {
  set slew_limit $::env(CLOCK_SLEW_PS)
}

# SINKS
# Every register clock pin and every SRAM clock pin on clk. The arrival search runs first, since
# the path walk below reads its results.
sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::edges $vertex rise max]
  foreach key [dict keys $arrivals] {
    if {[lindex $key 0] eq "clk"} {
      lappend sinks $pin
      break
    }
  }
}
if {[llength $sinks] < 1000} {
  error "clock_check: only [llength $sinks] sinks found on clk"
}

# LATENCY, SKEW AND SLEW AT EACH CORNER
foreach corner [dict keys $corners] {
  set late {}
  set early {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock scene
        if {$clock eq "clk" && $scene eq $corner} {
          dict set [expr {$side eq "max" ? "late" : "early"}] [get_full_name $pin] [expr {$seconds * 1e12}]
        }
      }
    }
  }
  if {[dict size $late] != [llength $sinks] || [dict size $early] != [llength $sinks]} {
    error "clock_check: $corner has arrivals at [dict size $late] of [llength $sinks] sinks"
  }

  set latest [lindex [lsort -real -stride 2 -index 1 $late] end-1]
  set insertion [dict get $late $latest]
  set earliest [lindex [lsort -real -stride 2 -index 1 $late] 0]
  set skew [expr {$insertion - [dict get $late $earliest]}]
  puts [format "clock_check: clk %s, %d sinks, insertion %.1f ps at %s, skew %.1f ps to %s" \
    $corner [llength $sinks] $insertion $latest $skew $earliest]

  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %.1f" $corner $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %.1f" $corner $skew $skew_limit]
  }
}

# The slew is the worst over both corners at each pin.
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "clock_check: clk clock-pin slew %.1f ps at %s, limit %s" $worst_slew $worst_slew_pin \
  [expr {$slew_limit eq "" ? "none in the constraints" : "$slew_limit ps"}]]
if {$slew_limit ne "" && $worst_slew > $slew_limit} {
  lappend failures [format "clock-pin slew %.1f ps over %.1f at %s" $worst_slew $slew_limit $worst_slew_pin]
}

foreach failure $failures {
  puts "clock_check: FAIL $failure"
}
if {[llength $failures]} {
  error "clock_check: [llength $failures] failures"
}
puts "clock_check: PASS"
