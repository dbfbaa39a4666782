set stage_input 3_3_place.odb
source $::env(DSE_ROOT)/flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read again with its messages captured: any object it names but does not find is
# a failure.
sta::redirect_string_begin
read_sdc $::env(DSE_ROOT)/constraints/dse.sdc
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {STA-0(366|367|368|369|471|472|473)|not found|no valid objects} $line]} {
    lappend failures "sdc: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# The reset synchronizers' first stages are bounded by set_max_delay alone, which check_setup
# lists as unconstrained; an endpoint with a timed path is not.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin]} {
    continue
  }
  if {![llength [find_timing_paths -to [get_pins $pin]]]} {
    lappend failures "unconstrained endpoint: $pin"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  set grid [expr {round(0.001 * $dbu)}]
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} {
      continue
    }
    set rect [$other getBBox]
    if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
sta::redirect_string_begin
set illegal [catch {check_placement -verbose} message]
set placement [sta::redirect_string_end]
if {$illegal} {
  lappend failures "placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  error "checks: [llength $failures] failures"
}
puts "CHECK PASS constraints, endpoints, macros and supplies"
