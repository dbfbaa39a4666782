R23 Both builds from a clean checkout, and the ECO's held route at the macro edges
==================================================================================

R23 holds two pieces of work. A fresh clone of 36976a3 (R22's record) ran
``make signoff`` as a new user would, and rebuilt R21's frozen build and
R22's ECO build from nothing. In a second clone, whose build folder held
R21's frozen build, the late-kit ECO was built again by ``make eco-kit`` with
two changes to the ECO's own files: M2 blockages along the macro edges in the
held route's database (9235486), and a mending round that finds the shorts it
routes again (a565d2b). The frozen build's files did not change. Both ran on the
flow's 8 threads, side by side, each with a watcher that paused its openroad
processes when the machine had less than 4 GB (clean checkout) or 5 to 8 GB
(ECO) of memory left, so the times below include pauses.

Clean checkout
--------------

A fresh clone of 36976a3 ran ``make signoff`` with an empty build folder
and an empty home folder (``HOME`` pointed at an empty folder, the rest of the
environment kept). The frozen build reached its GDS in 1 h 24 min:
synthesis to placement 7 minutes, the tree 5, the global route 14, the
detailed route 35, the repair round 16, the last fixes 5, the threshold
swaps 1 and the final views and GDS 2. Against R21's build (the copy that
R22 and this run's ECO clone started from):

- the final netlist ``6_final.v`` and the final DEF are the same byte for
  byte;
- the final SPEF differs only in its ``*DATE`` line;
- the GDS differs only in the time stamps of its library and structure
  records (compared with those records' dates zeroed);
- the placed and tree databases are the same byte for byte; the
  global-route database holds the same instances, placements, connections
  and guides, and the detailed-route database the same wire shapes, net by
  net (both compared outside the flow, since the files differ in some
  bytes).

The frozen sign-off that ``make signoff`` runs, and a release run beside it
with its own ``--out`` (``signoff run signoff/dse.toml --release -j 4``),
printed:

::

  SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... power_mw=94.239 period_ns=1 setup_slack_ns=0.000963 hold_slack_ns=0.005024 ...

  (release) SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The plain run passes the ``record`` check against ``runs/signoff.csv``, so
its figures lie within 2% of R21's.

The ECO half began beside the frozen sign-off, as ``make signoff`` runs it,
and reached its GDS 2 h 12 min after the frozen GDS, beside R23's own ECO
build and its sign-off runs. Its final netlist and DEF are R22's byte for
byte, and its GDS is R22's apart from time stamps. ``make signoff`` then ran
the ECO's sign-off and every own step, and ended after 4 h 18 min in all:

::

  SIGNOFF OPEN dse_eco (not signed off): 29 passed; open: goals; not applicable: antenna,
    rebuilt, levels, faults
  signoff: 25 passed, 3 failed

The ECO sign-off passes the ``record`` check against R22's figures, and its
only open item is the banned-cell goal. The three failed steps are the ones
R22 recorded: ``clock-check`` (399.4 ps at SS, skew 97.4 ps),
``eco-clock-check`` (428.1 ps, 106.6 ps) and ``eco-round-wires`` (106
untouched nets changed, 21 of them clock, from the first round's route that
holds nothing). Every other step passed, the bad cases failing as they
must: the plan checks, the frozen build's three wire checks, the scan shift
of both builds, the four-state reset check, the banned-cell check, the
netlist match, the change report (1,408 cells, 2.10%) and the ECO's six later
wire checks. A release run of the ECO build in the same clone (``--release
-j 6``, its own ``--out``) printed ``SIGNOFF FAIL dse_eco (not signed off): 29 passed; failed:
goals``, on the banned-cell ``tool:`` row alone, as R22's release run had.

The markers at the frame store SRAM's top edge
----------------------------------------------

R22's first ECO round held its route through six attempts and was left with
2 to 6 markers, which it then cleared with a route that holds nothing. That
route moved the wires of 106 nets that no edit touched, 21 of them clock
nets, so ``make eco-round-wires`` failed. The held route was run again
outside the flow on the round's last held database (R22's
``5_3_fill_retry.odb``, 4 threads). Its 6 router rounds ended with 3
markers, all of one kind:

::

  Metal Spacing  u_frame_store/g_buffer[1].u_sram/u_macro  net:u_parser/net20194  M3 (99.972, 48.960) - (99.990, 48.973)
  Metal Spacing  u_frame_store/g_buffer[1].u_sram/u_macro  net:net20146           M3 (82.440, 48.960) - (82.458, 48.973)
  Metal Spacing  u_frame_store/g_buffer[1].u_sram/u_macro  net:u_parser/net20194  M3 (107.316, 48.960) - (107.334, 48.973)

The SRAM's top edge is at y = 48.960 um. ``net20146`` runs from the repair
buffer ``wire20157`` right of the SRAM to loads above its left half, and its
guides put 44 um of M2 in the global cells just above the edge. The routed
wire of ``u_parser/net20194`` was read from the database of the second trial
below, where its marker stayed at x = 81.396 um: an M2 segment on the first
track above the edge (y = 48.978 to 48.996 um) and an M2-to-M3 via on it,
the marker spanning 48.960 to 48.973 um, a 13 nm gap to the macro's M3
obstruction where the rule asks for 18 nm. Among held wires the router
cannot move the wires beside such a via, and its repair rounds leave the
marker.

Three remedies were tried on that database, one held route each:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - the routed nets within 2 um of the markers reopened too (201 nets, 12
       router rounds)
     - 1,422 violations after the first round, 77 after the fifth; stopped
       after 12 minutes as not converging
   * - the two nets given new guides with 30 rip-up rounds
       (``flow/eco_guides.tcl``)
     - ``net20146`` moves to M6 and is clean; ``u_parser/net20194`` leaves its
       new M6 guide for M2 and M3 along the edge, and 1 marker of the same
       kind stays (x = 81.396 um)
   * - M2 blockages one track deep (0.036 um) along the top and bottom edges
       of every macro, in the held database only
     - no marker at a macro edge; 1 short between ``net20146`` and the held
       net ``u_parser/_02897_`` on M2 at y = 50.436 um, which the held route
       answers by reopening the held net in its next attempt

The third is in the flow (``scripts/macro_edge_blocks.py``, run by
``flow/eco_drive.tcl`` after ``scripts/hold_nets.py`` with
``ECO_EDGE_BLOCK=0.036`` from ``flow/eco_kit.mk``). The blockages are
written into the held database, from which only the routed nets' wires are
copied back, so no blockage reaches the ECO's databases.

The ECO's rounds
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS, before, edited, routed
     - hold at FF, routed
     - slew pins at SS
     - edits; nets routed; markers
   * - ``5_3_fill`` (banned cells and repairs)
     - 37 min (11 paused)
     - -38.1, -1.9, -75.3 ps (R22: -77.6)
     - -3.6 ps
     - 10 to 4
     - 263 banned cells replaced; 659 added, 97 resized (89 threshold swaps),
       263 removed; 1,846 nets to route; 3 held attempts (56, 3 and 0
       markers) and no route that holds nothing (R22: six attempts, then
       that route); 1,891 rerouted
   * - ``5_4_fix`` (last fixes)
     - 31 min
     - -75.3, -27.5, -43.5 ps
     - -6.4 ps
     - 3
     - 2 detoured nets (``u_parser/net6810`` 52.9 to 78.6 um); 19 added, 314
       resized (295 threshold swaps); 94 rerouted; 3 attempts, 0 markers
   * - ``5_5_close`` (closing round)
     - 10 min
     - -43.5, +10.5, -17.0 ps
     - +5.0 ps
     - 3
     - 8 added, 14 resized; 66 rerouted; 2 attempts, 0 markers
   * - ``5_6_fix`` (second last fixes)
     - 8 min
     - -17.0, -5.1, -5.5 ps
     - +5.0 ps
     - 3
     - 3 detoured nets; 8 resized (7 threshold swaps); 2 rerouted; 1 attempt
   * - ``5_7_close`` (last round)
     - 24 min (14 paused)
     - -5.5, +16.1, -11.3 ps
     - +5.0 ps
     - 3
     - 1 added; 9 rerouted; 2 attempts, 0 markers
   * - ``5_8_slew`` (slew round)
     - 9 min
     - -11.3, +7.0, +6.8 ps
     - +5.1 ps
     - 0
     - 2 buffers, 3 resized; 12 rerouted; 2 attempts, 0 markers
   * - ``5_9_swap`` (threshold swaps)
     - 1 min
     - +6.8 ps
     - +5.1 ps
     - 0 (3 within 10 ps)
     - nothing to swap
   * - ``5_10_mend`` (shorts found by ``scripts/find_shorts.py``)
     - 5 min
     - +6.8, +6.8, +6.8 ps
     - +5.1 ps
     - 0
     - the short's two nets routed again; 1 attempt, 0 markers
   * - ``5_11_skew`` (clock leaf swaps)
     - 1 min
     - +6.8 ps
     - +5.1 ps
     - 0
     - no endpoint below its 5 ps margin

The rounds that judged their routed result worse than their input in some
figure were kept by ``make``, as the ECO's rounds are (``5_3_fill``,
``5_4_fix`` on hold at FF, ``5_7_close`` on setup). From the frozen database
to the GDS the ECO took 2 h 8 min, of which about 25 minutes were paused for
memory.

The short that the router did not report, again
-----------------------------------------------

The first sign-off of this ECO build, whose mending round still routed
R22's two named nets again (at 9235486), failed on one short:

::

  FAIL  lvs          6 of 7 items passed, 208 s
          fail shorts: 1 shorts: u_parser/_08334_ to u_parser/w0[159]
  FAIL  routing      4 of 6 items passed, 944 s
          fail rules/Short/M2: 1 in .../routing/violations.txt: u_parser/_08334_ and u_parser/w0[159] at 78.514 54.999 um
  SIGNOFF FAIL dse_eco (not signed off): 26 passed; failed: routing, lvs; open: goals; ...

The wires of both nets were read from each stage's database. In the frozen
build, ``u_parser/w0[159]`` runs on M2 from x = 77.400 to 82.656 um at y =
54.990 to 55.008 um, over the cell ``u_parser/_18838_`` (``NOR3x2``), whose
pin ``A`` is on ``u_parser/_08334_``. From ``5_3_fill`` on, ``_08334_``
reaches that pin by an M3 wire down to a VIA23 and VIA12 at x = 78.381 um,
y = 54.999 um: the via's M2 shape sits on ``w0[159]``'s held M2 wire. It was
laid in the first round's first held attempt, which ended with 56 markers,
none of them on these nets. R22's short was of the same kind, also at a pin
of a changed cell. Why the router reports no short between a via it lays
and a held wire there has not been found.

The mending round therefore no longer names its nets. ``flow/eco_mend.tcl``
runs ``scripts/find_shorts.py`` on its input, which lists every pair of
signal nets whose shapes overlap on one layer (wire segments and the layer
shapes of their vias, binned on a 0.5 um grid), and routes the nets of each
pair again as regular nets. On R22's ECO database before its mending round
(``5_9_swap.odb``) the script finds R22's short, ``_0431_`` to ``net6323``
on M2 at (150.079, 37.980) um; on R22's final ECO database and on R21's
frozen database it finds none; on this build's ``5_9_swap.odb`` it finds
the one short that sign-off found, and on the new final database none.
Each run takes about 23 seconds. With no short in its input the round
fails: on R22's final ECO database the held route, with no net to lay,
stopped with DRT-0626 (a trial outside the flow at 4 threads).

Sign-off
--------

``make eco-signoff-run SIGNOFF_ARGS=--record`` at a565d2b
(``runs/signoff.csv`` holds its figures):

::

  PASS  lvs          7 of 7 items passed, 211 s
  PASS  routing      6 of 6 items passed, 708 s
  PASS  drc          3 of 3 items passed, 1066 s
  OPEN  goals        5 of 6 items passed, 0 s
          error banned_cells: this run measured no figure banned_cells; ...
  SIGNOFF OPEN dse_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
    rebuilt, levels, faults, record
  setup_slack_ns=0.00685 hold_slack_ns=0.005072 power_mw=94.671 eco_changed_percent=2.0413

Setup at SS is +6.8 ps on ``u_parser/offset[1]`` to ``u_parser/offset[10]``
(+110.3 ps at TT, +158.4 ps at FF), and hold at FF +5.1 ps on
``u_table/u_way0/key_stage3[16]`` to ``compare_key[16]`` (+19.4 ps at SS,
+9.8 ps at TT). Shift setup at SS is +138.5 ps. Static IR drop is 1.95%
(13.6 mV), port registers are within 38.5 ps of the mean arrival, and the
power on the workload run is 94.7 mW (76.4 mW in the SRAMs, 7.1 mW clock).
Both paths are in ``r23_worst_paths.txt``. The frozen figures give 689 cells
added, 263 removed and 419 resized against 67,162 frozen cells: 2.04%,
against the limit of 10%. The ``rtl`` check passes, with the note that 20
of 30,738 compare points rest on 20,000 random cycles. The one open item is
again the banned-cell goal, for which sign-off 1.6d measures no figure (the
``tool:`` row stays; it was tried again in this run).

The release run (``signoff run signoff/dse_eco.toml --release -j 6`` with
its own ``--out``, at a565d2b) printed:

::

  ERROR goals        5 of 6 items passed, 0 s
          error banned_cells: this run measured no figure banned_cells; ...
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL dse_eco (not signed off): 29 passed; failed: goals; not applicable: antenna,
    rebuilt, levels, faults

A release run may leave nothing open, so the banned-cell ``tool:`` row fails
it, as in R22.

The project's own steps
-----------------------

The ECO's steps were run one by one with ``make`` on the build of a565d2b.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``eco-clock-check``
     - fails: insertion 422.7 ps at SS, 351.8 at TT, 317.3 at FF; skew 102.5,
       95.0 and 92.8 ps (R22: 428.1 ps and 106.6 ps at SS); latest sink
       ``u_lookup/stash_addr_q[27]``
   * - ``eco-check-plan``
     - PLAN PASS: 67,588 cells with 18.7% SLVT, 9,686 scan flops
   * - ``eco-scan-shift``, ``eco-scan-shift-fails``
     - all nine chains shift their pattern; the swapped copy fails
   * - ``eco-banned``, ``eco-banned-fails``
     - no banned instance in the ECO build; 263 of 15 masters in the frozen
       build, which fails as it must
   * - ``eco-netlist-match``, ``eco-netlist-match-fails``
     - 431 outputs, 39,236 register inputs and 1,258 macro inputs proved
       equal to the frozen netlist; the copy with one gate changed fails
   * - ``eco-report``
     - ``r23_eco_changes.rst``: 820 changes for the banned cells, 419 for
       setup, 40 hold, 87 slew and capacitance, 3 clock, 2 other; 2.04%
   * - ``eco-round-wires``
     - passes: 0 untouched nets changed (R22: 106, 21 of them clock); 1,492
       of the 1,891 rerouted nets changed
   * - ``eco-fix-wires``, ``eco-close-wires``, ``eco-refix-wires``,
       ``eco-last-wires``, ``eco-slew-wires``, ``eco-mend-wires``
     - all pass: 0 untouched nets changed (77 of 96, 58 of 66, 5 of 5, 8 of 9,
       10 of 12 and 2 of 2 rerouted nets changed)

Every ECO stage now keeps every wire of the nets it does not touch. The
clock insertion at SS is 5.4 ps lower than R22's, whose fallback route had
moved 21 clock nets, and 23.3 ps above the frozen build's 399.4 ps: the
raised capacitance's share of R22's rise.

The views of the ECO build (``make views-one VIEWS_BUILD=build/dse_eco``
with the kit's platform and rules, on the build of a565d2b) pass every check:
67,598 instances, 69,091 nets in each SPEF, 397 ``clk`` and 34 ``ring_clk``
clock-to-output arcs per corner, ``clk`` clock-to-output 615.7, 486.0 and
413.5 ps at SS, TT and FF, and ``clk`` insertion up to 393.5, 328.9 and
297.6 ps.

Still open
----------

- The banned-cell goal (``tool:`` row); the release run of the ECO build
  fails on it.
- The clock tree own check, on both builds.
- The parser's register span, on both builds (same placement).
- The cause in the router of the unreported shorts; the mending round finds
  and routes them again, but only after all the other rounds, and it fails
  when its input has none.
