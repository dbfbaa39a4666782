# LATE-KIT ECO ROUNDS AFTER THE FIRST: THE REPAIR ENGINE WITH KEPT ATTEMPTS
# The drive of flow/eco_drive.tcl with one rule changed, used by the late-kit ECO's rounds from
# the last fixes on. The frozen build's rounds and the ECO's first round keep flow/eco_drive.tcl,
# so that their built stages, which are signed off, are not redone for a rule they did not need.
#
# The rule changed is the last resort's. The route that holds nothing lays out pin access for
# every cell, and on R29's frozen build the ECO's last fixes, whose held attempts had left one M6
# short beside the frame store's top left corner, stopped there with DRT-1231 on a pin that no
# round had touched (the scan input of u_ring_node/state[0]). The nets of such pins now lose their
# wires (the reopen phase) and the route starts again, up to ECO_UNHELD_ATTEMPTS times, as the held
# attempts do.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set eco_in [file normalize $::env(ECO_IN)]
set eco_out [file normalize $::env(ECO_OUT)]
set name [file rootname [file tail $eco_out]]
set reports [setting ECO_REPORTS [file dirname $eco_out]/reports]
file mkdir $reports
set engine $::env(DSE_ROOT)/flow/eco_round.tcl
set started [clock seconds]

proc elapsed {} {
  set seconds [expr {[clock seconds] - $::started}]
  format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]
}

# One phase of the engine in a session of its own; the exit status is returned (3 asks for
# another attempt).
proc phase {phase database} {
  set code [catch {
    exec env ECO_PHASE=$phase ECO_IN=$database \
      openroad -no_init -no_splash -threads [ord::thread_count] -exit $::engine >@ stdout 2>@ stderr
  } message options]
  if {!$code} {
    return 0
  }
  set status [dict get $options -errorcode]
  if {[lindex $status 0] ne "CHILDSTATUS"} {
    error $message
  }
  return [lindex $status 2]
}

proc run_python {script args} {
  exec openroad -no_init -no_splash -exit -python $::env(DSE_ROOT)/scripts/$script {*}$args >@ stdout 2>@ stderr
}

# Net names are kept as the database spells them, escapes included, so they are read as text.
proc read_names {file} {
  set stream [open $file]
  set names {}
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $stream
  return $names
}

proc write_names {file names} {
  set stream [open $file w]
  puts $stream [join $names \n]
  close $stream
}

proc report {suffix} {
  return $::reports/${::name}_$suffix
}

# EDITS, KEPT WIRES AND GLOBAL ROUTE
if {[setting ECO_SPEF ""] eq "" && [phase extract $eco_in]} {
  error "eco: extraction of $eco_in failed"
}
if {[phase edit $eco_in]} {
  error "eco: edits failed"
}
set database [report edited.odb]
if {[file size [report restore.txt]] > 1} {
  run_python splice_nets.py $database $eco_in [report restore.txt] $database
}
# The nets to route again get their guides from flow/eco_guides.tcl rather than from the
# engine's regroute phase, with ECO_GUIDE_ITERATIONS rip-up rounds (see there).
if {[file size [report regroute.txt]] > 1} {
  exec env GUIDES_DB=$database GUIDES_LIST=[report regroute.txt] \
    GUIDES_ITERATIONS=[setting ECO_GUIDE_ITERATIONS 0] \
    openroad -no_init -no_splash -threads [ord::thread_count] -exit $::env(DSE_ROOT)/flow/eco_guides.tcl \
    >@ stdout 2>@ stderr
}

# HELD ROUTE
# A marker names its nets (net:NAME in the router's report); the supply nets are left out, since
# their wires are the grid's.
#
# A marker against a macro's obstruction or a supply strap names no other signal net, and routing
# its own net again among the same held wires repeats it: in R21's second try of the ECO round,
# net20186 (M3 beside a frame store SRAM) and u_parser/_08398_ (M3 beside VDD) kept their 2
# markers through attempts 3 to 6, and again with 24 router rounds. An attempt that would reopen
# the same nets as the one before it therefore also reopens the routed nets within
# ECO_HELD_RADIUS um of its markers, on their layers and the layers next to them
# (scripts/marker_neighbours.py), so that the router has room to move them.
#
# Every marker that R22's first round left after its held attempts lay on M3 at the top edge of a
# frame store SRAM: an M2-to-M3 via on the first M2 track above the macro, whose M3 enclosure ends
# 13 nm from the macro's M3 obstruction. The held database therefore gets M2 blockages
# ECO_EDGE_BLOCK um deep along the top and bottom edges of every macro
# (scripts/macro_edge_blocks.py), which stay behind in it when the wires are copied out.
set attempts [setting ECO_HELD_ATTEMPTS 8]
set radius [setting ECO_HELD_RADIUS 0.4]
set edge [setting ECO_EDGE_BLOCK 0]
set previous {}
set unrouted 1
for {set attempt 1} {1} {incr attempt} {
  file delete -force [report held_routed.odb] [report markers.txt] [report reopen.txt]
  run_python hold_nets.py $database [report held.odb] [report route_nets.txt]
  # A round whose edits left every net routed (the mending round on a database without a short)
  # has nothing to lay, and the router stops on the empty guides (DRT-0626): the held route is
  # left out and the edited database goes on to the finish.
  if {$attempt == 1 && ![llength [read_names [report route_nets.txt]]]} {
    puts "eco: no net to route, the held route is left out"
    write_names [report markers.txt] 0
    set unrouted 0
    set reopen {}
    break
  }
  if {$edge > 0} {
    run_python macro_edge_blocks.py [report held.odb] $edge
  }
  set status [phase route [report held.odb]]
  if {$status ni {0 3}} {
    error "eco: detailed route failed"
  }
  set reopen {}
  if {[file exists [report reopen.txt]]} {
    set reopen [read_names [report reopen.txt]]
  }
  set routed [file exists [report held_routed.odb]]
  set markers 0
  if {$routed} {
    set markers [lindex [read_names [report markers.txt]] 0]
  }
  if {$markers > 0} {
    set stream [open [report drc.rpt]]
    foreach {match net_name} [regexp -all -inline {net:(\S+)} [read $stream]] {
      if {$net_name ni {VDD VSS}} {
        lappend reopen $net_name
      }
    }
    close $stream
  }
  set reopen [lsort -unique $reopen]
  puts "eco: attempt $attempt of the held route at [elapsed]: $markers markers, [llength $reopen] nets to reopen"
  if {![llength $reopen]} {
    break
  }
  if {$attempt == $attempts && !$routed} {
    error "eco: detailed route still stops after $attempt attempts"
  }
  set base $database
  if {$routed} {
    set keep {}
    foreach net_name [read_names [report route_nets.txt]] {
      if {$net_name ni $reopen} {
        lappend keep $net_name
      }
    }
    write_names [report keep.txt] $keep
    run_python splice_nets.py $database [report held_routed.odb] [report keep.txt] [report retry.odb]
    set base [report retry.odb]
    puts "eco: [llength $keep] nets keep the wires of attempt $attempt"
  }
  set own $reopen
  if {$routed && $markers > 0 && $reopen eq $previous} {
    run_python marker_neighbours.py $base [report drc.rpt] $radius [report neighbours.txt]
    set reopen [lsort -unique [concat $reopen [read_names [report neighbours.txt]]]]
    puts "eco: attempt $attempt reopens the same nets as the one before, and [expr {[llength $reopen] - [llength $own]}]\
      routed nets beside its markers too"
  }
  set previous $own
  write_names [report reopen.txt] $reopen
  if {[phase reopen $base]} {
    error "eco: reopening nets for the route failed"
  }
  set database [report retry.odb]
  if {$attempt == $attempts} {
    break
  }
}

# LAST RESORT
# Markers left after the last attempt: the nets in them are routed once more without holding
# anything, as the engine routed before R21, so that the router may move the wires beside them.
# Those wires then change although their nets were not touched, which the round's wire check
# shows.
set result [report spliced.odb]
if {!$unrouted} {
  set result $database
} elseif {[llength $reopen]} {
  puts "eco: markers left after $attempts held attempts, the last route holds no wire"
  file delete -force [report held_routed.odb] [report reopen.txt]
  set ::env(ECO_HELD_ITERATIONS) 64
  set tries [setting ECO_UNHELD_ATTEMPTS 4]
  for {set try 1} {1} {incr try} {
    set status [phase route $database]
    if {$status == 0 && [file exists [report held_routed.odb]]} {
      break
    }
    # Exit status 3 without a routed database: the router stopped on pins without an access point
    # and the engine listed their nets in the reopen list.
    if {$status != 3 || [file exists [report held_routed.odb]] || ![file exists [report reopen.txt]]
        || $try == $tries} {
      error "eco: the unheld detailed route failed (try $try, status $status)"
    }
    puts "eco: the unheld route stopped on pins without an access point (try $try), their nets lose their wires:\
      [join [read_names [report reopen.txt]] {, }]"
    if {[phase reopen $database]} {
      error "eco: reopening nets for the unheld route failed"
    }
    set database [report retry.odb]
    file delete -force [report reopen.txt]
  }
  set result [report held_routed.odb]
} else {
  run_python splice_nets.py $database [report held_routed.odb] [report route_nets.txt] $result
}

# FINISH
if {[phase finish $result]} {
  error "eco: final checks failed"
}
puts "eco: done in [elapsed]"
