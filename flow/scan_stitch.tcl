read_db $::env(BUILD_DIR)/3_1_global.odb
set block [ord::get_db_block]

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The instance that drives a net, looking through inverters and buffers; a port gives its name.
proc source_of {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![is_buffer $driver]} {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# CLOCK DOMAINS
# Each register is reached from its clock port directly or through clock gates.
proc sinks_of {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set domain [dict create]
foreach port {clk ring_clk} {
  foreach flop [sinks_of $port] {
    dict set domain $flop $port
  }
}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![dict exists $domain $inst]} {
    error "scan_stitch: [$inst getName] is clocked by neither clk nor ring_clk"
  }
}

# SYNCHRONIZER FIRST STAGES
# A register that samples another domain or an asynchronous pin is a first stage. It is stitched
# right before the register it feeds, so its output reaches nothing but its second stage, and no
# chain ends on it.
set first_stage [dict create]
set second_of [dict create]
dict for {flop clock} $domain {
  set source [source_of [[$flop findITerm D] getNet]]
  lassign $source kind what
  if {$kind eq "port" && $what in {rst_n ring_rst_n}} {
    dict set first_stage $flop 1
  } elseif {$kind eq "inst" && [dict exists $domain $what] && [dict get $domain $what] ne $clock} {
    dict set first_stage $flop 1
  }
}

dict for {flop _} $first_stage {
  set loads [loads_of [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {incr depth} {
    set loads [loads_of [[[lindex $loads 0] findITerm Y] getNet]]
  }
  if {[llength $loads] == 1 && [dict exists $domain [lindex $loads 0]]} {
    dict set second_of $flop [lindex $loads 0]
  }
}
puts "scan_stitch: [dict size $first_stage] synchronizer first stages, [dict size $second_of] with a second stage"

# ORDER BY LOCATION
# A serpentine over bands 10.8 um tall, east on even bands and west on odd ones. A first stage
# and its second stage move as one unit.
proc units_of {flops first_stage second_of} {
  set band [expr {round(10.8 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set seconds [dict values $second_of]
  set units {}
  foreach flop $flops {
    if {$flop in $seconds} {
      continue
    }
    set unit [list $flop]
    if {[dict exists $second_of $flop]} {
      lappend unit [dict get $second_of $flop]
    }
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend units [list $row $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# STITCHING
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low through buffers. Once a port leaves such a net, the net and
# the cells that drive nothing else go, so that no writer of the netlist joins the old driver to
# the port by name.
proc remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [loads_of $net]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set net [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
}

proc stitch {units index first_stage} {
  set block [ord::get_db_block]
  for {set last [expr {[llength $units] - 1}]} {$last >= 0} {incr last -1} {
    if {![dict exists $first_stage [lindex $units $last end]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan_stitch: chain $index holds nothing but synchronizer first stages"
  }
  set units [concat [lreplace $units $last $last] [list [lindex $units $last]]]
  set flops [concat {*}$units]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN]]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead $old
  puts "scan_stitch: chain $index, [llength $flops] flops, scan_in\[$index\] to scan_out\[$index\]"
}

set core_flops {}
set ring_flops {}
dict for {flop clock} $domain {
  if {$clock eq "clk"} {
    lappend core_flops $flop
  } else {
    lappend ring_flops $flop
  }
}

# Chains 0 to 7 share the clk registers evenly, chain 8 takes the ring_clk registers.
set units [units_of $core_flops $first_stage $second_of]
set count [llength $units]
for {set chain 0} {$chain < 8} {incr chain} {
  set from [expr {$chain * $count / 8}]
  set to [expr {($chain + 1) * $count / 8 - 1}]
  stitch [lrange $units $from $to] $chain $first_stage
}
stitch [units_of $ring_flops $first_stage $second_of] 8 $first_stage

write_db $::env(BUILD_DIR)/3_2_stitch.odb
