Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Rows DR1 to DR12 come from
the first round and SR1 to SR3 from a second reading of the plan. Rows PR1 to
PR9 come from a reading of the plan after the outline was fixed and the clock
gates were copied at placement (run R10), given only the requirements and the
plan. Rows CR1 to CR11 come from a reading of the plan's third clock-tree
design (*Clock tree*, Tree from the register centre), given only the
requirements and the plan, before its first run (R26). Row F5 is
the finding of *Protocol model of the binding table* that no review row
covered. Each row gives the case that failed, the fix now in the plan, the
specification or the RTL, and what covers it now.

- Bench runs are named by their plusargs from the testbench run list. The
  ``visibility`` run also replays every case of ``tests/cases/sequences.lst``,
  among them the counterexamples of the protocol model.
- Model runs are the targets of ``make -C model`` (``model``,
  ``model-broken`` and ``model-findings``).
- Run records are those under ``runs/``. Flow checks marked as not yet run
  wait for the back end, which is being built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A key parked in the stash survives its Release, is written back later
       and is never aged. Two stash copies of one key let the older overwrite
       a renewal.
     - high
     - One stash entry per key. Every operation is matched against the stash,
       a remove clears a matching entry in any state, a victim already in
       the stash is dropped, and each sweep step checks one entry. An expired
       entry is purged together with its table copy (F1).
     - ``make -C model model`` (one stash entry and one table copy per key),
       ``test=table_full`` (release of stashed keys), ``test=aging`` (stash
       entry aging)
   * - DR2
     - With every entry taken, a kick has no entry for its victim, and the
       entry being written is freed only three cycles later. Learning stops.
     - high
     - One entry is always kept free for a victim, so a new key takes an
       entry only when two are free. A kick that still finds no free entry
       waits and is tried again (F6).
     - ``make -C model model-broken`` (``broken_reserve`` fails with no free
       entry for the victim), ``test=visibility`` (``model_victim_reserve.txt``
       at depth 4), ``test=table_full``
   * - DR3
     - A learn needs at least 16 cycles and a Reply passes in about 14, so a
       burst of Replies fills the stash and learns are refused by rate.
     - high
     - The frame waits for its learn and the path back-pressures ``s_axis``.
       A new key is refused only when parked entries hold the stash.
     - ``test=table_full`` (64 Replies back to back into an empty table, all
       leave), ``test=backpressure``
   * - DR4
     - A one-sided reset of the toggle handshake lost a write or ran an
       access that was never issued.
     - high
     - Four-phase level handshake idle at the reset values, the core's reset
       state synchronized into ``ring_clk``, ERROR while the core is in reset,
       an open write applied at most once.
     - ``test=reset_ring``, ``test=reset_core``, ``test=reset_both``
   * - DR5
     - The clock budget reached 357 ps with OCV, and gated sinks one ICG stage
       deeper than free ones broke the skew limit.
     - high
     - Every sink at the same depth, every gated net listed to the tree
       builder, port registers ungated, 310 ps budget (326 ps with OCV).
     - clock-tree insertion and skew check (``make clock-check`` on the final
       layout), not yet run because the back end is being built
   * - DR6
     - A renewal of a bound key was refused when parked entries filled the
       stash.
     - medium
     - A key found in the table is written in place and needs no entry.
     - ``test=table_full`` (renewals with the stash full of parked entries)
   * - DR7
     - The lease clamp evicted infinite leases, and a 7-day lease needed a
       tick beyond a 32-bit prescaler.
     - medium
     - Never-expires bit, 36-bit prescaler, and the tick rule in the
       specification.
     - ``test=aging``
   * - DR8
     - Back-to-back lookups overwrote the read data before the cycle 5
       address select, so a lookup returned its successor's address.
     - medium
     - Slot addresses and the matching stash address are registered with the
       hit vector in cycle 4.
     - ``make -C model model-findings`` (``finding_addresses``),
       ``test=visibility`` (back-to-back lookups of different keys and
       ``model_register_addresses.txt``)
   * - DR9
     - A core reset lost accepted lookups, and the rest of a cut frame was
       taken as a new frame.
     - medium
     - Accepted lookups drain as misses, ``sg_req_ready`` falls with the
       synchronized reset, and both streams carry ``sof``.
     - ``test=reset_core``, ``test=backpressure`` (cut frames)
   * - DR10
     - The stock dont-use list mapped flops to ``DFFHQx4``, which has no scan
       twin.
     - medium
     - ``DFFHQx4`` is on the dont-use list of every flow stage.
     - first synthesis (9,686 flops, all ``DFFHQNx1``), the scan swap of the
       placed build (no plain flop left) and ``make check-plan`` (every chain
       traced). Scan shift simulation not yet run
   * - DR11
     - A Remote-ID write during traffic tore a frame's option 82 and its
       checksum.
     - low
     - Settings latched per frame at the start of its walk, multi-word
       settings committed from a shadow copy.
     - ``test=ring`` (Remote-ID commit during traffic)
   * - DR12
     - A clear through the one-in-eight arbiter would take 2,048 cycles.
     - low
     - The clear uses every cycle (256) with ``sg_req_ready`` low, and the
       throughput window starts after it.
     - ``test=reset_core``, ``test=workload``
   * - SR1
     - A renewal that updates a stash entry after its table write has taken
       the data is lost when the entry is freed, so the table keeps the old
       address and expiry and aging later evicts a live lease.
     - high
     - An entry updated while retiring goes back to pending and is written
       again (F4). It is freed only when the table holds its latest
       contents.
     - ``test=aging`` (renewal while the stash entry is written),
       ``make -C model model-findings`` (``finding_update``),
       ``test=visibility`` (``model_update_wins.txt``)
   * - SR2
     - A Release of a new address still held in the stash clears that entry
       but leaves the old table copy, which then hits again with the old
       address.
     - high
     - A remove that matches a stash entry also invalidates every table copy
       of that key, whatever its address.
     - ``test=table_full`` (remove of a new address while the learner is
       busy), ``test=visibility`` (``review_remove_new_address.txt``)
   * - SR3
     - A Reply that withdraws an address (valid lifetime 0) beside a new one
       was learned from whichever IAADDR the parser took, possibly the
       withdrawn one.
     - medium
     - Learn from the first IAADDR with a non-zero valid lifetime. When all
       are zero, remove the binding that matches one of the first two.
     - ``test=dhcpv6`` (withdraw and remove)
   * - F5
     - A remove clears its stash entry in the cycle of the write that
       invalidates the table copy. A lookup that read the macros in the cycle
       before that write still holds the old copy, compares the stash after
       the clear and returns the removed address.
     - high
     - At the remove's write the entry becomes removed. It keeps its key,
       answers a lookup as a miss that wins over the table and is freed three
       cycles after the write. The sweep's purge of an expired stash entry
       does the same.
     - ``make -C model model-findings`` (``finding_tombstone``),
       ``test=visibility`` (``model_tombstone.txt``)
   * - PR1
     - The 60 um group span was derived for a ``BUFx16f`` driving 30 um, but
       the gates are ICGs, and a gate in the middle of a 60 um group reaches
       eight mids over about 120 um of wire (20.6 fF), four times the load
       assumed.
     - medium
     - The derivation now uses the gate as built (``ICGx1`` to ``ICGx5``,
       sized by its number of mids) and its mids at half the span. The
       extracted tree of R11 is the check.
     - ``scripts/clock_check.tcl`` on R11: skew 69.3 ps at SS against 80
   * - PR2
     - The 80 um bound on the parser's register groups leaves out the 5%
       OCV of the pipeline budget and the skew between gate copies. With
       both, the loop's wires may take 64 um at most.
     - medium
     - The bound is 64 um. The placement does not meet it (143.4 um, R10).
     - ``make check-parser-span`` (fails, listed as open)
   * - PR3
     - The frozen build keeps no setup margin for the ECO. 12% more
       capacitance on about 300 ps of loop wire costs about 36 ps.
     - medium
     - The ECO's cost was measured on R09 (setup -58.8 to -117.6 ps at SS).
       The plan's ECO margins state the slack the frozen build needs. The
       frozen build does not reach it (R11).
     - ``make eco-kit`` and ``signoff run signoff/dse_eco.toml``
   * - PR4
     - The clock-pin slew limit of 60 ps is stated at the typical corner; at
       SS the same tree has slower edges.
     - medium
     - The clock check measures the slew at every clock pin at SS, TT and FF
       and reports the worst (43.5 ps, R11). The SDC sets no clock-path slew
       limit of its own.
     - ``scripts/clock_check.tcl``, sign-off's clocks check
   * - PR5
     - IR drop is analysed at the typical supply, while the targets are at
       SS (0.63 V), where 2% is 12.6 mV and the same power draws 11% more
       current.
     - low
     - None. Sign-off judges the drop at its own power corner, and the plan
       records the SS figure as an estimate.
     - sign-off's ir check
   * - PR6
     - Each banned cell costs three or four changed instances, so the 10%
       limit is reached at 1,300 to 1,800 banned cells, not 4,000.
     - low
     - The ECO margins count changed instances per replaced cell.
     - ``scripts/eco_report.py``
   * - PR7
     - OCV on the 210 ps below the tap counts on both the launch and the
       capture side, 21 ps, not 11.
     - low
     - The clock tree section counts both sides.
     - ``scripts/clock_check.tcl``
   * - PR8
     - The port budgets count from the mean register clock arrival; counted
       from the pin, the insertion delay would land on every output.
     - low
     - The integration notes and the hand-off SDC state the reference.
     - ``make views`` (the SDC check)
   * - PR9
     - The clock wire figures are cited to a section that did not hold them,
       and the floorplan's 140 um height bound no longer matches the stacks
       (136.96 um).
     - low
     - The plan is corrected.
     - reading
   * - CR1
     - The skew budget leaves out OCV on the roughly 195 ps below the root that two quadrants do not share (about 19.5 ps) and counts 15 ps for the balance pads where the trim leaves up to 25 ps, so it comes to about 84.5 ps against 80 and the 74 ps kept for the frozen build.
     - high
     - Open. The trim's window and an OCV line go into the budget once the tree meets its insertion. R27 ran the trim, and the skew at SS after it was 33.4 ps on the placement estimate and 55.2 ps on a global route (both with OCV), but the tree missed its insertion, so nothing was extracted.
     - ``runs/r27_tree_trial.rst``
   * - CR2
     - The first H drove four nodes on one 257 um net, about 66 ps of slew at SS at the node inputs, and more with the ECO's capacitance or on M4 and M5.
     - high
     - A buffer at every junction of the H-tree (root, halves, quadrants, columns).
     - R26 (quadrant inputs 144.3 to 170.8 ps at SS on every estimate)
   * - CR3
     - The placement estimate (28 ohm/um) reads the trunk and H-tree about 46 ps slow against M6 and M7, and the router has no per-net layer range.
     - medium
     - The router's clock range applies to non-leaf clock nets only, so the trial holds them to M6 and M7 and judges the tree on a global route as well.
     - R26 (13 to 16 ps faster on M6 and M7)
   * - CR4
     - Two trunk stages of 95 um take about 84 ps by R21's trunk, not 70.
     - medium
     - Confirmed, not fixed. R26 read 77.7 to 96.0 ps to the root's input, and R27 77.5 to 96.0 ps. It is part of the third design's miss.
     - ``runs/r27_tree_trial.rst``
   * - CR5
     - Six of the 16 grid taps fall on SRAMs and move up to 13.8 um, some into channels too narrow to hold them.
     - medium
     - Taps stand at the centre of their heads, and a point on an SRAM moves to the nearest free edge that lies on no other SRAM.
     - R26 (26 taps, moves printed by the tree stage)
   * - CR6
     - Taps load 193 to 1,214 registers, so a dense cell's tap drives about 24 heads, and the gate stage's 45 ps comes from a different structure.
     - medium
     - At most twelve heads a tap.
     - R26 (taps with 4 to 12 loads); R27 (six heads a tap was slower on the global route)
   * - CR7
     - Sizing the 23 upper buffers recovers at most about 4 ps of the ECO's rise, most of which lies in the gates, group buffers and leaves.
     - medium
     - Open. The ECO's recovery is planned on the leaves and heads once the tree is built. The third design missed at the tree stage (R27), so no ECO ran on it.
     - not run
   * - CR8
     - The trial takes 74 ps from R21's 5.1 ps skew rise, where the ECO margins keep 72 ps from R09's 8.1 ps.
     - medium
     - Open. The stricter 72 ps holds until the trial's own ECO measures its rise. No ECO ran on the trial (R27).
     - not run
   * - CR9
     - A one-pin SRAM leaf inside a free group is hidden in the group's mean, so the trim does not balance it.
     - medium
     - Each SRAM has a group buffer and a leaf of its own, which the trim judges alone.
     - R26 (10 SRAM groups)
   * - CR10
     - The balance pads have no hold condition, and gate copies about 60 ps early need pads of 35 ps or more.
     - medium
     - Open. R27's trim added 629 pads, and the tree stage's hold repair then left a worst hold slack of +12.5 ps on the placement estimate. No routed build confirms it.
     - ``runs/r27_tree_trial.rst``
   * - CR11
     - The register centre's 18 um offset is said to be taken by longer arms of a symmetric H, whose arms are equal.
     - low
     - The sentence is corrected.
     - reading
