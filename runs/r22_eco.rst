R22 The late-kit ECO rebuilt on R21's frozen build
==================================================

R22 rebuilds the late-kit ECO from R21's frozen database (``build/dse/6_final.odb``,
unchanged since e84dc0d) and the kit update, with two changes to the ECO's own
files. The frozen build's files are not changed, so none of its stages was
rebuilt. The run was made by ``make eco-kit`` in one clone, whose build folder
held a copy of R21's frozen build and updated kit, on the flow's 8 threads.
Commits: accc7b7 (the guides), 8cf48ad (the clock leaf swap stage).

Why R21's ECO round came out 168 ps worse than its edits
--------------------------------------------------------

R21's ECO round judged its edits at -1.9 ps of setup at SS and read -170.2
ps once routed. Its last fixes, started on that result, listed 42 detoured
nets. Their global guides were as long as their wires: ``u_learner/net20141``
ran 83.1 um in the frozen build, got 269.6 um of guides and 249.4 um of
wire, and ``u_parser/net20192`` 33.6, 160.7 and 154.0 um. No guide was marked
congested. The detours came from the global route of the touched nets among
the held wires, not from the detailed route.

That global route (``flow/eco_regroute.tcl``) was run again outside the flow
on the round's edited database, with the same 1,846 nets and other rip-up
settings. Guide length is summed over the guide boxes, each less one
global cell.

.. list-table::
   :header-rows: 1

   * - global route of the 1,846 nets
     - guides
     - nets more than 20 um longer than with no other wire
     - overflow left
   * - the engine's: held wires, 50 rip-up rounds
     - 31,407 um
     - 100
     - 0
   * - held wires, 10 rip-up rounds
     - 31,457 um
     - 106
     - 1
   * - held wires, 5 rip-up rounds
     - 28,671 um
     - 88
     - 14
   * - held wires, 2 rip-up rounds
     - 26,245 um
     - 36
     - 69
   * - held wires, no rip-up round
     - 25,022 um
     - 3
     - 208 (at most 2 on one edge)
   * - every other wire removed, 50 rounds
     - 24,305 um
     -
     - 0

Each overflow that the rip-up rounds resolve among the held wires costs a
long detour. The ECO's rounds therefore take their guides from
``flow/eco_guides.tcl`` (accc7b7). It routes the listed nets globally with
``ECO_GUIDE_ITERATIONS`` rip-up rounds, 0 in ``flow/eco_kit.mk``, and writes
their guides into the round's database. The overflow is left to the held
detailed route. The frozen build's rounds keep the engine's global route,
since changing ``flow/eco_round.tcl`` or ``flow/eco_regroute.tcl`` rebuilds
the signed-off stages. The script's log line gives ``0 um of guide boxes``,
since it counts only the boxes without a via layer and every guide has one;
the 25,022 um above was read from the round's database after the run.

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
     - 68 min
     - -38.1, -1.9, -77.6 ps (R21: -170.2)
     - -4.4 ps
     - 10 to 5 (R21: 73)
     - 263 banned cells replaced; 659 added, 97 resized (89 threshold swaps),
       263 removed; 1,846 nets to route; 6 held attempts (63, 5, 2, 2, 6 and
       3 markers), then the route that holds nothing (31 min, 0 markers);
       1,911 rerouted
   * - ``5_4_fix`` (last fixes)
     - 16 min
     - -77.6, -28.5, -34.3 ps
     - -3.8 ps
     - 3
     - 2 detoured nets (``u_parser/net6810`` 52.9 to 78.6 um); 18 added, 348
       resized (326 threshold swaps); 100 rerouted; 3 attempts, 0 markers
   * - ``5_5_close`` (closing round)
     - 9 min
     - -34.3, +9.5, -10.3 ps
     - +5.0 ps
     - 3
     - 9 added, 8 resized; 44 rerouted; 2 attempts, 0 markers
   * - ``5_6_fix`` (second last fixes)
     - 7 min
     - -10.3, -10.2, -13.8 ps
     - +5.0 ps
     - 3
     - 2 detoured nets; 10 resized (8 threshold swaps); 6 rerouted; 1
       attempt
   * - ``5_7_close`` (last round)
     - 8 min
     - -13.8, +17.5, -7.5 ps
     - +5.0 ps
     - 3
     - 3 resized; 20 rerouted; 1 attempt
   * - ``5_8_slew`` (slew round)
     - 8 min
     - -7.5, +18.1, -6.9 ps
     - +5.1 ps
     - 0
     - 2 buffers; 11 rerouted; 2 attempts, 0 markers
   * - ``5_9_swap`` (threshold swaps)
     - 1 min
     - -6.9 to -4.1 ps
     - +5.1 ps
     - 0 (3 within 10 ps)
     - 1 cell to SLVT; the driver of ``u_parser/yiaddr[22]`` near the slew
       limit has no SLVT twin
   * - ``5_10_mend`` (the short's two nets, new)
     - 5 min
     - -4.1, -4.1, -4.1 ps
     - +5.1 ps
     - 0
     - ``u_inserter/net6323`` and ``u_parser/u_block_sum/_0431_`` routed
       again; 1 attempt, 0 markers; no figure worse
   * - ``5_11_skew`` (clock leaf swaps, new)
     - 1 min
     - -4.1 to +5.0 ps
     - +5.1 ps
     - 0
     - ``clock_group_5_leaf_16`` from ``BUFx12f_ASAP7_75t_SL`` to ``_R``

Each round that judged its routed result worse than its input in some
figure was kept by ``make``, as the ECO's rounds are (``5_3_fill``,
``5_4_fix`` on hold at FF, ``5_6_fix`` on setup). The rounds from the frozen
database to the threshold swaps took 1 h 56 min; the mending round, the leaf
swap stage, the final views and the GDS took 8 min more.

The held route still fell back once. In the first round the markers that
stayed lay again on M3 at the top edge of the frame store SRAM
``u_frame_store/g_buffer[1].u_sram`` (y = 48.96 um), where M3 wires of
touched nets (``net20146``, ``u_parser/net20194``) end 13 nm above the
macro's M3 obstruction. Reopening the 17 routed nets within 0.4 um of them
did not clear them. The route that holds nothing then cleared every marker
and moved wires of nets that no edit touched (see the wire checks below).

The clock leaf swap
-------------------

After the threshold swaps one endpoint was left below zero:
``u_parser/offset[10]``, at -4.1 ps at SS, on a path from
``u_parser/offset[0]`` whose cells are all SLVT. The path's delay is in its
wires. ``u_parser/place8776`` drives 29 loads, and its far buffer
``u_parser/place8772`` sees a 178 ps edge; ``u_parser/_12008_`` drives 25.9
fF. The launch and capture registers hang on two leaf buffers of the same
group, ``clock_group_5_leaf_14`` and ``_16``. Once the reconvergence
pessimism is taken back, the capture clock reaches its register 6.5 ps
before the launch clock. A slower threshold twin of the capture leaf shares
its outline and pins, so it keeps every wire. In a trial on the same
database, RVT gave +5.0 ps at SS worst (``offset[10]`` +7.9 ps) and LVT +0.4
ps, with hold at FF at +5.1 ps either way. ``flow/eco_skew.tcl`` makes that
choice as a stage: for each endpoint below 5 ps at SS, it tries the slower
twins of the buffer driving the capture register's clock pin. It keeps a
swap only if the worst setup slack at SS rises and the worst hold slack at
FF stays no lower than before. The paths launched from the leaf's own
registers, which the swap delays, are part of the worst setup slack that has
to rise. The stage timed the ECO at +5.0 ps at SS and +5.1 ps at FF.

The short that the router did not report
----------------------------------------

The first ECO release run on this build (at 8cf48ad, which ended with
``5_10_skew`` and had no mending round) failed sign-off's ``lvs`` check on
one short:

::

  FAIL  lvs          6 of 7 items passed, 182 s
          fail shorts: 1 shorts: u_inserter/net6323 to u_parser/u_block_sum/_0431_

The wires of the two nets were compared shape by shape outside the flow on
each stage's database. An M2 shape of ``_0431_`` 28 nm long (x 150.079 to
150.107 um, y 37.980 to 37.998 um) lies on the M2 wire of ``net6323`` in
``5_4_fix`` and every later stage, and in none before it. ``_0431_`` was
routed in the last fixes' first held attempt while ``net6323`` was held.
The round's three attempts ended with no marker, and neither net was in any
marker. How the router came to lay a shape on a held wire without a marker
has not been found.

The mending round (``flow/eco_mend.tcl``, stage ``5_10_mend``, ebdb84d) takes
the wires off both nets and routes them again through the held route as two
regular nets. It ended with no marker and no figure changed. The same
comparison on its result finds no shape of one net on the other. The clock
leaf swaps moved to ``5_11_skew`` on that result and made the same swap.
The run was stopped after the first ECO release run's ``lvs`` result, and
``make signoff``, which was then at the ECO's sign-off, was stopped with it.

Sign-off
--------

``make eco-signoff-run SIGNOFF_ARGS=--record`` at ebdb84d
(``runs/signoff.csv`` holds its figures):

::

  OPEN  goals        5 of 6 items passed, 0 s
          error banned_cells: this run measured no figure banned_cells; ...
  SIGNOFF OPEN dse_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
    rebuilt, levels, faults, record
  setup_slack_ns=0.005035 hold_slack_ns=0.005075 power_mw=94.668 eco_changed_percent=2.0964

Setup at SS is +5.0 ps on ``u_parser/offset[0]`` to ``u_parser/offset_over``
(+109.4 ps at TT, +157.4 ps at FF), and hold at FF +5.1 ps on
``u_table/u_way0/key_stage3[16]`` to ``compare_key[16]`` (+19.5 ps at SS, +9.8
ps at TT). Shift setup at SS is +138.5 ps. Static IR drop is 1.95% (13.7 mV),
and port registers are within 40.3 ps of the mean arrival. Both paths are in
``r22_worst_paths.txt``. The frozen figures give 688 cells added, 263
removed and 457 resized against 67,162 frozen cells: 2.10%, against the
limit of 10%.

The ``rtl`` check passes on this netlist (7 of 7). On R19's ECO netlist it
could pair 19 registers with no partner, and that ``tool:`` row is now
dropped from ``signoff/pending``, as sign-off's own note asked. Its note
says the match is not a full proof: 20 of 30,738 compare points
(``u_learner.learn_table_index1[1]`` and others) rest on 20,000 random
cycles. The one open item is the banned-cell goal, for which sign-off 1.6d
measures no figure (the ``tool:`` row stays).

The release run (``signoff run signoff/dse_eco.toml --release -j 4`` with
its own ``--out``, at ebdb84d) printed:

::

  ERROR goals        5 of 6 items passed, 0 s
          error banned_cells: this run measured no figure banned_cells; ...
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL dse_eco (not signed off): 29 passed; failed: goals; not applicable: antenna,
    rebuilt, levels, faults

A release run may leave nothing open, so the banned-cell ``tool:`` row fails
it. The frozen build's release run at 8cf48ad printed ``SIGNOFF PASS dse:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and
its plain run, made by ``make signoff SIGNOFF_ARGS=--record`` at 8cf48ad,
``SIGNOFF PASS dse: 28 passed`` with the figures of R21.

The project's own steps
-----------------------

The frozen build's steps ran in ``make signoff`` at 8cf48ad. That run was
stopped during its ECO sign-off (see above), so the ECO's steps were run
afterwards one by one with ``make``, on the build of ebdb84d.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``clock-check``
     - fails, as in R21: 399.4 ps at SS, skew 97.4, 90.4 and 88.3 ps
   * - ``clock-check-fails``, ``check-plan-final``, ``round-wires``,
       ``round-wires-same``, ``fix-wires``, ``scan-shift-final`` and its
       bad case, ``xcheck`` and its bad case
     - all as required (the bad cases fail)
   * - ``eco-clock-check``
     - fails: insertion 428.1 ps at SS, 358.3 at TT, 324.4 at FF; skew 106.6,
       99.1 and 97.0 ps; latest sink ``u_lookup/stash_addr_q[27]``
   * - ``eco-check-plan``
     - PLAN PASS: 67,587 cells with 18.7% SLVT, 9,686 scan flops
   * - ``eco-scan-shift``, ``eco-scan-shift-fails``
     - all nine chains shift their pattern; the swapped copy fails
   * - ``eco-banned``, ``eco-banned-fails``
     - no banned instance in the ECO build; 263 of 15 masters in the frozen
       build, which fails as it must
   * - ``eco-netlist-match``, ``eco-netlist-match-fails``
     - 431 outputs, 39,236 register inputs and 1,258 macro inputs proved
       equal to the frozen netlist; the copy with one gate changed fails
   * - ``eco-report``
     - ``r22_eco_changes.rst``: 820 changes for the banned cells, 456 for
       setup, 36 hold, 90 slew and capacitance, 4 clock, 2 other; 2.10%
   * - ``eco-round-wires``
     - fails: 106 untouched nets changed (21 clock, 48.6 um of length in
       all), from the first round's route that holds nothing; 1,512 of the
       1,911 rerouted nets changed
   * - ``eco-fix-wires``, ``eco-close-wires``, ``eco-refix-wires``,
       ``eco-last-wires``, ``eco-slew-wires``, ``eco-mend-wires``
     - all pass: 0 untouched nets changed (83 of 101, 35 of 44, 8, 20, 9 of
       11 and 2 rerouted nets changed)

The views of the ECO build (``make views-one VIEWS_BUILD=build/dse_eco``
with the kit's platform and rules, on the build of ebdb84d) pass every check:
67,597 instances, 69,090 nets in each SPEF, 397 ``clk`` and 34 ``ring_clk``
clock-to-output arcs per corner, ``clk`` clock-to-output 616.8, 490.5 and
418.6 ps at SS, TT and FF.

A step run with ``make THREADS=4`` began to rebuild the frozen build from
synthesis, since the thread count is part of every stage's key. It was
stopped during the frozen repair round's edits, before any frozen database
was written again. The folder was put back from the copy of R21's build, and
the keys that ``make`` computes at 8 threads match those restored.

Still open
----------

- The banned-cell goal (``tool:`` row); the release run of the ECO build
  fails on it.
- The clock tree own check, on both builds.
- The parser's register span, on both builds (same placement).
- The first round's fallback route moves untouched wires; the markers at the
  top edge of ``g_buffer[1]`` are its cause.
- No clean checkout has built the ECO build.
