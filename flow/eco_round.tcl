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
set phase [setting ECO_PHASE drive]
set started [clock seconds]

proc elapsed {} {
  set seconds [expr {[clock seconds] - $::started}]
  format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]
}

# PHASES
# Each phase runs in a session of its own, so that no phase holds the memory of another: the
# input's extraction, the edits up to the global route, and the detailed route with the final
# figures. The route phase asks for another attempt with exit status 3.
proc run_phase {phase database} {
  set ::env(ECO_PHASE) $phase
  set ::env(ECO_IN) $database
  set code [catch {
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr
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

# The route is held: every routed net that the round did not touch is made special with its wire
# as special boxes and vias (scripts/hold_nets.py), so that the router keeps it as an obstacle
# and lays only the nets without wires; their wires are then copied back into the edited database
# (scripts/splice_nets.py). Routed as they stood, R17's last fixes changed the wires of 26 nets
# that they had not touched and took 19 min 24 s and 24.8 GB; held, the same 24 nets routed with
# no marker and no other wire changed, in 2 min 52 s and 5.1 GB (R20).
proc run_python {script args} {
  exec openroad -no_init -no_splash -exit -python $::env(DSE_ROOT)/scripts/$script {*}$args >@ stdout 2>@ stderr
}

if {$phase eq "drive"} {
  if {[setting ECO_SPEF ""] eq "" && [run_phase extract $eco_in]} {
    error "eco: extraction of $eco_in failed"
  }
  if {[run_phase edit $eco_in]} {
    error "eco: edits failed"
  }
  set database $reports/${name}_edited.odb
  if {[file size $reports/${name}_restore.txt] > 1} {
    run_python splice_nets.py $database $eco_in $reports/${name}_restore.txt $database
  }
  if {[run_phase regroute $database]} {
    error "eco: global route of the nets to route again failed"
  }
  for {set attempt 1} {1} {incr attempt} {
    run_python hold_nets.py $database $reports/${name}_held.odb $reports/${name}_route_nets.txt
    set status [run_phase route $reports/${name}_held.odb]
    if {$status == 0} {
      break
    }
    if {$status != 3} {
      error "eco: detailed route failed"
    }
    if {$attempt == 4} {
      error "eco: detailed route still stops after $attempt attempts"
    }
    if {[run_phase reopen $database]} {
      error "eco: reopening nets for the route failed"
    }
    set database $reports/${name}_retry.odb
  }
  run_python splice_nets.py $database $reports/${name}_held_routed.odb $reports/${name}_route_nets.txt \
    $reports/${name}_spliced.odb
  if {[run_phase finish $reports/${name}_spliced.odb]} {
    error "eco: final checks failed"
  }
  puts "eco: done in [elapsed]"
  exit
}

# EXTRACTION
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values, as in
# the final stage. The extractor keeps its results in the database, so the routed input is
# extracted in a session of its own and the edited one only after it has been written.
proc extract {file} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting ECO_RULES $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
  write_spef $file
}

if {$phase eq "extract"} {
  read_db $eco_in
  extract $reports/${name}_before.spef
  exit
}

# DESIGN
# setup.tcl reads its database from BUILD_DIR, which is pointed at the input's folder for that.
set build_dir [setting BUILD_DIR ""]
set ::env(BUILD_DIR) [file dirname $eco_in]
set stage_input [file tail $eco_in]
source $::env(DSE_ROOT)/flow/setup.tcl
set ::env(BUILD_DIR) $build_dir
set block [ord::get_db_block]

proc read_parasitics {files} {
  dict for {corner file} $files {
    read_spef -corner $corner $file
  }
  set ::clock_tree_built 1
  read_sdc $::env(DSE_ROOT)/constraints/dse.sdc
  set_propagated_clock [all_clocks]
}

# FIGURES
# Worst slack, total negative slack and failing endpoints for setup and hold, and the slew and
# capacitance violations, at each corner.
proc count_violations {corner check} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $corner
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc figures {} {
  set result {}
  foreach corner [dict keys $::corners] {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set failing 0
      foreach end [sta::find_timing_paths -path_delay $min_max -scenes $scene \
                     -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        if {[$end slack] < 0} {
          incr failing
        }
      }
      dict set result $corner $check [list \
        [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}] \
        $failing]
    }
    dict set result $corner slew [count_violations $corner -max_slew]
    dict set result $corner cap [count_violations $corner -max_capacitance]
  }
  return $result
}

proc print_figures {label result} {
  dict for {corner values} $result {
    set line [format "eco: %-6s %-5s" $label $corner]
    foreach check {setup hold} {
      lassign [dict get $values $check] worst total failing
      append line [format "  %s %7.1f ps tns %8.1f ps %4d ends" $check $worst $total $failing]
    }
    append line [format "  slew %4d  cap %3d" [dict get $values slew] [dict get $values cap]]
    puts $line
  }
}

# CHANGE TRACKING
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Threshold variants of a cell share its outline and pin shapes, so a swap between them keeps
# every wire valid and its nets are left routed.
proc same_footprint {old new} {
  set pair $old/$new
  if {[dict exists $::footprints $pair]} {
    return [dict get $::footprints $pair]
  }
  set db [ord::get_db]
  set old_master [$db findMaster $old]
  set new_master [$db findMaster $new]
  set same [expr {[$old_master getWidth] == [$new_master getWidth]
                  && [$old_master getHeight] == [$new_master getHeight]}]
  foreach mterm [$old_master getMTerms] {
    if {!$same} {
      break
    }
    set twin [$new_master findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      set same 0
      break
    }
    foreach shapes [list [$mterm getMPins] [$twin getMPins]] side {old new} {
      set boxes($side) {}
      foreach mpin $shapes {
        foreach box [$mpin getGeometry] {
          lappend boxes($side) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set same [expr {[lsort $boxes(old)] eq [lsort $boxes(new)]}]
  }
  dict set ::footprints $pair $same
  return $same
}
set footprints {}

proc write_state {} {
  set state [open $::reports/${::name}_state.tcl w]
  foreach variable {before_figures added resized swapped moved removed touched} {
    puts $state [list set $variable [set ::$variable]]
  }
  close $state
  set listing [open $::reports/${::name}_rerouted.txt w]
  puts $listing [join [lsort [dict keys $::touched]] \n]
  close $listing
}

# PARASITICS AFTER EDITS
# A net whose pins the edits changed loses its extracted parasitics, and is then timed on its
# pins' load alone: R15's round judged its edits at +1.4 ps and read -17.9 ps once routed, R14's
# ECO -94.9 and -146.5 ps. This estimates every net from the placement and reads the input's
# extraction again without the changed nets, which keep their estimate. Threshold swaps keep
# their nets' pins, so their extraction stays.
proc refresh_parasitics {} {
  set changed {}
  dict for {net pins} [net_pins] {
    if {![dict exists $::pins_before $net] || [dict get $::pins_before $net] ne $pins} {
      lappend changed $net
    }
  }
  set listing [open $::reports/${::name}_changed_nets.txt w]
  puts $listing [join $changed \n]
  close $listing
  estimate_parasitics -placement
  dict for {corner file} $::spef {
    exec python3 $::env(DSE_ROOT)/scripts/spef_drop.py $file $::reports/${::name}_kept_$corner.spef \
      $::reports/${::name}_changed_nets.txt >@ stdout
    read_spef -corner $corner $::reports/${::name}_kept_$corner.spef
  }
  puts "eco: [llength $changed] changed nets estimated from the placement"
}

# GLOBAL ROUTE WITHOUT OLD WIRES
# The incremental global route takes its capacities from the routed wires as they stand when the
# round starts, and the touched nets lose their wires only after the edits, so their own old
# wires still block tracks while they are routed again. On R15's frozen database with the 263
# banned cells' nets made to reroute, that gave 35,562 um of guides against 31,049 um with the
# wires destroyed first. The listed nets, which have no wires by then, are routed globally again in
# a session of their own (flow/eco_regroute.tcl), with capacities from the wires that are left,
# and their new guides replace the old ones. Their wires, if any, are destroyed. DATABASE is the
# routed database that the session reads, the current one as last written.
proc regroute_nets {database listing} {
  set guides [file rootname $listing]_guides.txt
  exec env REGROUTE_IN=$database REGROUTE_LIST=$listing REGROUTE_OUT=$guides \
    openroad -no_init -no_splash -threads [ord::thread_count] -exit $::env(DSE_ROOT)/flow/eco_regroute.tcl \
    >@ stdout 2>@ stderr
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $guides]
  set rows [split [string trim [read $file]] \n]
  close $file
  set nets {}
  foreach row $rows {
    lassign $row net_name layer via x0 y0 x1 y1 congested jumper term
    set net [$block findNet $net_name]
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name 1
      $net clearGuides
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] \
      $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  foreach net_name [dict keys $nets] {
    dict set ::regrouted $net_name 1
  }
  return [dict keys $nets]
}
set regrouted {}

if {$phase eq "edit"} {
  # BEFORE
  # ECO_SPEF names corner and file pairs to start from instead of an extraction.
  set spef [setting ECO_SPEF ""]
  if {$spef eq ""} {
    set spef [dict map {corner speed} $corners {set speed $reports/${name}_before.spef}]
  }
  read_parasitics $spef
  set before_figures [figures]
  print_figures before $before_figures
  puts "eco: parasitics read at [elapsed]"

  remove_fillers
  set before [cell_states]
  set pins_before [net_pins]

  # EDITS
  # On a routed database the timing repair takes the nets it changes from their global route
  # and every other net from the extracted wires. The design repair has no such source and
  # warns (EST-0027), since it stops on the routes that global routing restores from the guides
  # (RSZ-0074). ECO_EDITS names a script that replaces the repair below.
  global_route -start_incremental
  set edits [setting ECO_EDITS ""]
  if {$edits ne ""} {
    source $edits
  } else {
    repair_design -slew_margin [setting ECO_SLEW_MARGIN 0] -cap_margin [setting ECO_CAP_MARGIN 0]
    # Setup is repaired by threshold swaps alone by default, since they keep every wire. On R09,
    # size-ups moved their nets onto detours around the old wires, and the worst slack at SS went
    # from -58.8 to -155.9 ps once routed, where swaps alone took it to -52.8 ps.
    repair_timing -setup -sequence [setting ECO_SETUP_SEQUENCE vt_swap] \
      -setup_margin [setting ECO_SETUP_MARGIN 0] -repair_tns 100
    repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 5]
  }
  print_figures edited [figures]
  puts "eco: edits done at [elapsed]"

  # LEGALIZATION
  # Every cell that the edits left as it was is locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $cell]
        && [dict get $before $cell] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  set after [cell_states]
  set added 0
  set resized 0
  set swapped 0
  set moved 0
  set changed {}
  dict for {cell state} $after {
    if {![dict exists $before $cell]} {
      incr added
      lappend changed $cell
      continue
    }
    lassign [dict get $before $cell] master location orient
    if {[lindex $state 0] ne $master} {
      incr resized
      if {[same_footprint $master [lindex $state 0]] && [lrange $state 1 2] eq [list $location $orient]} {
        incr swapped
        continue
      }
      lappend changed $cell
    } elseif {[lrange $state 1 2] ne [list $location $orient]} {
      incr moved
      lappend changed $cell
    }
  }
  set removed 0
  foreach cell [dict keys $before] {
    if {![dict exists $after $cell]} {
      incr removed
    }
  }

  set touched {}
  dict for {net pins} [net_pins] {
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
      dict set touched $net 1
    }
  }
  foreach cell $changed {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net_name [dict keys $touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $added cells added, $resized resized ($swapped threshold swaps kept their wires),\
    $moved moved, $removed removed"
  puts "eco: [dict size $touched] nets to reroute"

  global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
  puts "eco: incremental global route done at [elapsed]"

  # KEPT WIRES
  # The edits and the incremental global route also leave without wires nets whose pins did not
  # change, such as those of threshold swaps (665 nets in R21's first try of the repair round on
  # R17's route), and the router then laid them anew. Their pins and the cells at them are as
  # before, so they get their input wires back (the drive phase, scripts/splice_nets.py). Only the
  # touched nets and those that the edits script routed globally on purpose (eco_fix.tcl's detoured
  # nets) are routed again.
  set restore {}
  set reroute {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set net_name [$net getName]
    if {[dict exists $touched $net_name] || [dict exists $regrouted $net_name]} {
      lappend reroute $net_name
    } else {
      lappend restore $net_name
    }
  }
  foreach {file names} [list restore $restore regroute $reroute] {
    set listing [open $reports/${name}_$file.txt w]
    puts $listing [join [lsort $names] \n]
    close $listing
  }
  puts "eco: [llength $restore] nets lost their wires in the edits without a change of pins,\
    [llength $reroute] nets to route again"

  write_db $reports/${name}_edited.odb
  write_state
  exit
}

# GLOBAL ROUTE OF THE NETS TO ROUTE AGAIN
# On the edited database with the kept wires back in place, so that they count in the capacities.
if {$phase eq "regroute"} {
  if {[file size $reports/${name}_regroute.txt] > 1} {
    set regrouted [regroute_nets $eco_in $reports/${name}_regroute.txt]
    puts "eco: [llength $regrouted] nets routed globally again without old wires at [elapsed]"
    write_db $eco_in
  }
  exit
}

# DETAILED ROUTE
# On the held database (see the drive phase above), so only the nets without wires are laid.
# The router can still stop with DRT-1231 on a pin whose access points found in this session miss
# the end of an old wire, and a marker can stay that its repair rounds cannot clear (R11: a repair
# buffer's wire along the top edge of a frame store macro on M3). The nets concerned that are held
# are listed to lose their wires in the edited database (the reopen phase), and the route starts
# again from there in a new session, since the router keeps its own state from a failed run.
proc write_reopen {names} {
  set listing [open $::reports/${::name}_reopen.txt w]
  puts $listing [join [lsort -unique $names] \n]
  close $listing
}

#
# The router cannot move a held wire, so a marker between a held net and a routed one stays to
# the end of its rounds: on R17's route, R21's first try of the repair round was down to 4 markers
# after its 8th round and ended its 64 rounds with 6, at 17 min 46 s. The held route therefore
# stops after ECO_HELD_ITERATIONS rounds, and the held nets that are left in markers are routed
# in the next attempt.
if {$phase eq "route"} {
  set route_log ""
  set code [catch {
    tee -variable route_log [list detailed_route \
      -output_drc $reports/${name}_drc.rpt \
      -drc_report_iter_step 10 \
      -droute_end_iter [setting ECO_HELD_ITERATIONS 12] \
      -verbose 1]
  } message]
  if {$code} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || ![llength $pins]} {
      error $message
    }
    set names {}
    foreach {match pin} $pins {
      set net [[$block findITerm $pin] getNet]
      lappend names [$net getName]
      puts "eco: rerouting [$net getName] for $pin"
    }
    write_reopen $names
    exit 3
  }
  set markers [drt::detailed_route_num_drvs]
  puts "eco: detailed route done at [elapsed], $markers markers"
  write_db $reports/${name}_held_routed.odb
  set file [open $reports/${name}_markers.txt w]
  puts $file $markers
  close $file

  if {$markers > 0} {
    set report [open $reports/${name}_drc.rpt]
    set tokens [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
    close $report
    set names {}
    foreach token $tokens {
      set net [$block findNet [string range $token 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net isSpecial]} {
        lappend names [$net getName]
        puts "eco: rerouting [$net getName] for a marker"
      }
    }
    if {[llength $names]} {
      write_reopen $names
      exit 3
    }
  }
  exit
}

# REOPENING NETS
if {$phase eq "reopen"} {
  source $reports/${name}_state.tcl
  set file [open $reports/${name}_reopen.txt]
  foreach net_name [split [string trim [read $file]] \n] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $net_name 1
  }
  close $file
  write_db $reports/${name}_retry.odb
  write_state
  exit
}

# FINISH
# On the spliced database: the held route's wires in the edited database.
source $reports/${name}_state.tcl
set file [open $reports/${name}_markers.txt]
set markers [string trim [read $file]]
close $file

check_antennas -report_file $reports/${name}_antennas.rpt

# FILLERS
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $eco_out

# AFTER
extract $reports/${name}_after.spef
read_parasitics [dict map {corner speed} $corners {set speed $reports/${name}_after.spef}]
set after_figures [figures]
print_figures before $before_figures
print_figures after $after_figures
puts "eco: $added cells added, $resized resized ($swapped threshold swaps kept their wires),\
  $moved moved, $removed removed, [dict size $touched] nets rerouted, $markers markers"

# CHECKS
# Setup may not end below the lower of its old slack and its margin. Hold may not end below the
# lowest of its old slack, its margin and zero: sign-off's hold limit is zero slack with the
# SDC's 8 ps of hold uncertainty inside it, and R15's round was refused for ending hold at FF on
# +2.8 ps from +3.0 ps, with setup from -140.5 to -17.9 ps. Totals, failing endpoints and slew
# and capacitance counts may not grow.
set margins [dict create setup [setting ECO_SETUP_MARGIN 0] hold [setting ECO_HOLD_MARGIN 5]]
set worse {}
dict for {corner values} $after_figures {
  foreach check {setup hold} {
    lassign [dict get $before_figures $corner $check] old_worst old_total old_failing
    lassign [dict get $values $check] worst total failing
    set floor [expr {min($old_worst, [dict get $margins $check])}]
    if {$check eq "hold"} {
      set floor [expr {min($floor, 0.0)}]
    }
    if {$worst < $floor - 0.05} {
      lappend worse "$corner $check slack"
    }
    if {$total < $old_total - 0.05} {
      lappend worse "$corner $check total"
    }
    if {$failing > $old_failing} {
      lappend worse "$corner $check endpoints"
    }
  }
  foreach check {slew cap} {
    if {[dict get $values $check] > [dict get $before_figures $corner $check]} {
      lappend worse "$corner $check"
    }
  }
}
if {$markers > [setting ECO_MAX_MARKERS 0]} {
  lappend worse "$markers router markers"
}
if {[llength $worse]} {
  # make deletes the output of a failed stage, so the refused result is kept for its analysis
  # (R14 lost its routed database that way).
  file copy -force $eco_out $reports/${name}_refused.odb
  puts "eco: the refused result is kept as $reports/${name}_refused.odb"
  error "eco: worse than before: [join $worse {, }]"
}
puts "eco: no figure worse than before, [elapsed] in all"
