R21 The repair engine keeps every untouched wire: frozen build and ECO rebuilt from the route
============================================================================================

R21 takes the held detailed route of R20's trial into the repair engine
(``flow/eco_round.tcl``), which runs the frozen build's repair round and last
fixes and every round of the late-kit ECO. It then rebuilds the frozen build
from R17's detailed route (``5_2_route.odb``, whose inputs are unchanged) and
the ECO from that new frozen database. The engine commit is e84dc0d. The run
was made in one clone, with the build folder filled by a copy of R17's
frozen build up to its route and the updated kit, on the flow's 8 threads.

The engine as changed
---------------------

Each round still makes its edits, legalises with the unchanged cells locked,
destroys the wires of the nets whose pins changed and ends the incremental
global route. Then:

- **Kept wires.** The edits and the incremental global route also left
  without wires 665 nets whose pins had not changed. All 665 are nets of the
  253 resized cells, 249 of which were threshold swaps (checked against the
  masters of ``5_2_route.odb`` and ``5_3_fill.odb``). The old engine let the router lay them anew. They now get
  their input wires back, copied entry by entry (``scripts/splice_nets.py``;
  ``splice: 665 nets copied, 665 with the same encoding as routed``).
- **Global route without old wires.** The touched nets, and the last fixes'
  detoured nets, are routed globally again in a session of their own. The
  capacities there come from the wires that are left
  (``flow/eco_regroute.tcl``), so the nets' own old wires no longer block
  their tracks.
- **Held detailed route.** Every other routed net is made special, with its
  wire as special boxes and vias (``scripts/hold_nets.py``). The router lays
  only the nets without wires, and their wires are copied back into the
  round's database.
- **Markers against held wires.** The router cannot move a held wire. The
  held route therefore stops after 12 rounds
  (``ECO_HELD_ITERATIONS``). The held nets named in its markers lose their
  wires in the round's database, and the route starts again. In the first
  try of this run, with the router's default 64 rounds, the frozen repair
  round was down to 4 markers after its 8th round, still had 6 after 64, and
  took 17 min 46 s.

The frozen build
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - R17 (old engine)
     - R21
   * - repair round (``5_3_fill``)
     - 33 min; setup at SS -140.5 to -17.9 ps, hold at FF +3.0 to +2.8 ps,
       slew pins 17 to 0; 68 nets rerouted
     - 24 min 16 s; setup -140.5 to -27.1 ps (6 endpoints), hold at FF +3.0
       to +3.8 ps, slew pins 17 to 1; 70 nets rerouted (68 touched, and
       ``net14329`` and the clock leaf net
       ``u_table/u_way1/u_wide_gate/u_icg_leaf_2_clk`` for a marker after
       the first attempt's 4), 0 markers; no figure worse
   * - last fixes (``5_4_fix``)
     - 29 min; setup +6.7 ps, hold +4.9 ps; 24 nets rerouted
     - 8 min 2 s; setup -27.1 to -2.4 ps (2 endpoints), hold at FF +3.8 to
       +5.0 ps, 1 slew pin; 9 hold buffers taken off, 17 nets rerouted, 0
       markers; no figure worse
   * - threshold swaps (``5_5_swap``, new)
     -
     - 1 driver of a pin within 10 ps of the slew limit
       (``u_parser/u_sum/_1291_/B``, 320.4 ps) and 20 cells on the paths
       within 10 ps of zero taken to SLVT: setup +1.0 ps, hold +5.0 ps, no
       pin within 10 ps of the slew limit
   * - ``make round-wires``
     - fails: 799 untouched nets changed (32 clock)
     - passes: 43 of the 70 rerouted nets changed their wires, 0 untouched
   * - ``make fix-wires``
     - fails: 26 untouched nets changed (13 clock)
     - passes: 13 of the 17 rerouted nets changed their wires, 0 untouched

The held route alone gives setup that is 9.2 ps lower after the repair round
than R17's, where the old engine rerouted 799 other nets as well. A sizing
round on the last fixes' result (``flow/eco_close.tcl`` through ``make
eco``, margin 20 ps) was tried. It read +20.4 ps on its edits and -5.6 ps
once routed, and the engine refused it. The frozen build therefore ends
with threshold swaps, which change no wire: the new ``5_5_swap`` stage runs
``flow/eco_swap.tcl``, which now also swaps the drivers of pins near the slew
limit.

Sign-off of the frozen build, run by ``make signoff SIGNOFF_ARGS=--record``
at e84dc0d (``runs/signoff.csv`` holds its figures):

::

  SIGNOFF PASS dse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.000963 hold_slack_ns=0.005024 power_mw=94.239 ir_drop_pct=1.914
  placed_cells=67162 clock_latency_ns=0.3088 clock_skew_ns=0.0895 port_skew_ns=0.0384

The worst setup path at SS is now the parser's next-offset loop again
(``u_parser/offset[0]`` to ``u_parser/record_step[12]``, +1.0 ps). The worst
hold path at FF runs from ``u_parser/slot_1[5]`` to
``u_learner/request_q[38]`` (+5.0 ps). Both are in ``r21_worst_paths.txt``.
The setup slack is 5.7 ps lower than R17's +6.7 ps, so the frozen build has
still less of the room for the ECO that the plan asks for.

The own steps of ``make signoff`` on this frozen build were run one by one
after its sign-off (``make`` target by target, since the ECO half was being
rebuilt beside them):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``clock-check``
     - fails: insertion 399.4 ps at SS (332.0 at TT, 299.1 at FF), skew 97.4,
       90.4 and 88.3 ps, latest sink ``u_lookup/stash_addr_q[27]``. R17's
       round read 396.2 ps, but its route also changed 32 clock nets.
   * - ``clock-check-fails``
     - fails on its 5 ps skew limit, as it must
   * - ``check-plan-final``
     - PLAN PASS: 67,162 cells with 18.0% SLVT, 9,686 scan flops
   * - ``round-wires``, ``round-wires-same``, ``fix-wires``
     - all three pass (0 untouched nets changed)
   * - ``scan-shift-final``, ``scan-shift-final-fails``
     - all nine chains shift their pattern; the swapped copy fails, as it
       must
   * - ``xcheck``, ``xcheck-fails``
     - passes, and fails on a reset held 1 ns, as it must

A release run of the frozen build (``signoff run signoff/dse.toml --release
-j 4`` with its own ``--out``, at 62cede0, which changes only the ECO's
files) gave ``SIGNOFF PASS dse: 29 passed``, with the ``record`` check
comparing the figures just written.

The late-kit ECO on the new frozen build
----------------------------------------

The ECO's first round (``5_3_fill``: the 263 banned cells replaced, then
repairs) ran on R21's frozen database with the kit update. Before its edits,
its extraction with the updated rules read -38.1 ps of setup at SS on 49
endpoints, hold +1.8 ps at FF and 10 slew pins at SS. R17's build read
-28.5 ps. The edits added 659 cells, resized 97 (89 of them threshold
swaps) and removed 263. That left 1,846 nets to route again, and 210 nets of
resized cells got their input wires back.

The first try ran the engine's own drive:

- Its first held attempt ended with 44 markers after 12 router rounds,
  which took 45 minutes and 38 GB.
- 37 held nets were then reopened. The second attempt started again from all
  1,846 nets and 3,798 violations, and was at 36 markers after 6 rounds, so
  it was stopped.

The ECO's rounds now run through ``flow/eco_drive.tcl``, which keeps each
attempt's wires outside markers (62cede0). The second try went:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - time
     - markers
   * - 1 (6 router rounds)
     - 1,846
     - 14 min 17 s
     - 72 (110 nets reopened, 1,788 kept)
   * - 2
     - 110
     - 8 min 0 s
     - 3
   * - 3, 4
     - 4, then 2
     - 1 min 23 s, 1 min 5 s
     - 2 and 2: ``net20186`` against the M3 obstruction of
       ``u_frame_store/g_buffer[1].u_sram``, and ``u_parser/_08398_``
       against VDD on M3
   * - 5 (the two, and 51 routed nets within 0.4 um of the markers)
     - 53
     - 6 min 24 s
     - 14
   * - 6
     - 16
     - 3 min 36 s
     - 6

In a trial on the same database outside the flow, the two stuck nets alone
with 24 router rounds still ended with both markers. With the 51 neighbours
reopened, they ended with 1, against the same SRAM on another net. Markers
were still left after the sixth attempt (6 markers, 4 nets), so the round
fell back to one route that holds nothing. That route took 32 min 9 s and
ended with no marker, and the round's figures came out worse than its
input. The engine refused the round, and ``make`` kept it, as it does for
the ECO's rounds:

::

  eco: before slow   setup   -38.1 ps tns   -431.2 ps   49 ends  hold    20.3 ps ...  slew   10
  eco: before fast   setup   157.6 ps tns      0.0 ps    0 ends  hold     1.8 ps ...  slew    2
  eco: after  slow   setup  -170.2 ps tns  -7086.4 ps   89 ends  hold    10.6 ps ...  slew   73
  eco: after  fast   setup   150.5 ps tns      0.0 ps    0 ends  hold    -3.9 ps ...  slew   40
  eco: 659 cells added, 97 resized (89 threshold swaps kept their wires), 0 moved, 263 removed,
    1951 nets rerouted, 0 markers

R18's ECO round, with the old engine on R17's frozen build, went from -28.5
ps to -116.4 ps (-2,892 ps total, 60 slew pins at SS). R21's round lost 132.1
ps where R18's lost 87.9 ps. Holding every other wire sends the 1,846
touched nets round them. The 1,951 rerouted nets are those and 105 held nets
reopened for markers. The last route, which holds nothing, may have moved
other wires too; ``make eco-round-wires``, which would show them, was not
run.
The small rounds of the frozen build lost nothing that way. For a round of
this size, the held route costs the ECO setup and slew that its later rounds
must win back.

The ECO's last fixes (``5_4_fix``) had started on that result when this
record was written: 42 detoured nets routed globally again, 1,246 nets of
threshold swaps given their wires back, and 183 nets to route again. The
ECO's later rounds, its sign-off and its own steps have not been run on
R21's frozen build. The ECO build that the README's figures describe is
therefore still R19's, made by the old engine on R17's frozen database.

Every marker that stayed lies on M3 along the top edge of the frame store's
SRAM ``g_buffer[1]``, near (80.3 to 80.6, 49.0) um, or beside a VDD strap on
M3. R11 met a marker on a repair buffer's wire along the top edge of a frame
store SRAM on M3. The held
route gives the router fewer ways round that edge than a free route does. A
keep-out on M3 along the macro's edge, or guides that avoid it, would treat
the cause. Reopening more nets only spreads the attempts.
