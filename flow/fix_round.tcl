# LAST FIXES ON THE ROUTED BLOCK
# A second round of the repair engine (eco_round.tcl) on the repair round's routed result, timed
# on its own extraction, so that the few endpoints left failing are seen as they are routed: the
# first round's estimate of its own edits was 19 ps optimistic in R15 (+1.4 ps judged, -17.9 ps
# routed), which hid them from its pads. Two edits, each small:
#
# HOLD BUFFERS ON FAILING PATHS
# The global-route stage's hold repair puts its buffers at the capture register's D pin, so they
# delay the long paths into it too: three of R15's five failing endpoints
# (u_lookup/stash_addr_q) end in three hold buffers (81 ps at SS, 35 ps at FF on the worst) and
# keep 27 to 28 ps of hold slack at FF. The hold buffer that drives the D pin of an endpoint below
# the round's setup margin is taken out where the endpoint's hold slack covers the buffer's delay
# at FF (at most 15 ps for BUFx2 on such a load, 11.3 to 12.0 ps measured) and the round's hold
# margin. One net merges, which the round routes again. On R15's final database with its own
# extraction this picks 16 buffers, on stash_addr_q and u_rx registers.
proc trim_hold_buffers {bound margin target} {
  set block [ord::get_db_block]
  set names {}
  # The endpoints are listed first: a later timing query frees the path ends of a search.
  set ends {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $target] {
    if {[$end slack] * 1e12 < $target} {
      lappend ends [list [[$end path] pin] [expr {[$end slack] * 1e12}]]
    }
  }
  foreach item $ends {
    lassign $item pin setup
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold < $bound + $margin} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inst ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
      }
    }
    if {$inst eq ""} {
      continue
    }
    set leaf [lindex [split [$inst getName] /] end]
    if {![regexp {^hold[0-9]+$} $leaf] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
      continue
    }
    lappend names [$inst getName]
    puts [format "round: hold buffer %s off %s (hold slack %.1f ps, setup %.1f ps)" \
      [$inst getName] [get_full_name $pin] $hold $setup]
  }
  # The buffer's loads move to its input net, and the buffer and its output net go. This is done
  # on the database, since remove_buffers stopped with GRT-0703 inside the incremental route after
  # eight of them (R17's first try).
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "round: [llength [lsort -unique $names]] hold buffers taken off paths below the margin"
}
trim_hold_buffers 15 $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)

# USEFUL SKEW
# Endpoints still failing get a later capture clock where their group's hold and launch slack
# allow it (skew_pads.tcl). In R15 two of the five failing endpoints were u_parser/record_step,
# captured behind u_parser/u_record_gate/u_icg_2, which had 197 to 226 ps of launch room and 6 to
# 10 data pins short of a pad's hold slack in the earlier trials.
source $::env(DSE_ROOT)/flow/skew_pads.tcl
skew_pads 2 8 32 {}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
