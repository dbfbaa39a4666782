R17 Last fixes on the routed frozen block
=========================================

R15's frozen build ended at -17.9 ps of setup at SS on five endpoints. R17 adds
one stage after the repair round, ``5_4_fix`` (``flow/fix_round.tcl`` on the
same engine, ``flow/eco_round.tcl``), and keeps everything before it. It ran in
a clone at commit 569da03 whose build folder started as a copy of R15's, so
``make final`` kept every database up to the repair round (their keys are
unchanged) and built the new stage, the final stage and the GDS, with an empty
HOME and 8 threads.

Why a stage of its own
----------------------

- Three of the five endpoints (``u_lookup/stash_addr_q[63]``, ``[3]``, ``[0]``)
  end in three hold buffers at the D pin, put there by the global-route
  stage's hold repair: 81 ps at SS and 35 ps at FF on the worst, with 27 to
  28 ps of hold slack left at FF.
- The other two (``u_parser/record_step[12]``, ``[13]``) are captured behind
  the gate copy ``u_parser/u_record_gate/u_icg_2``, which has the launch room
  for a pad buffer ahead of it.
- The repair round judged its own edits at +1.4 ps where the routed result
  read -17.9 ps, so its pads saw no failing endpoint. A second round starts
  from an extraction of the routed round, where the five endpoints show as
  they are.

The stage
---------

- The hold buffer that drives the D pin of each endpoint below the round's
  setup margin (20 ps) is taken out where the endpoint's hold slack covers a
  BUFx2's delay at FF (at most 15 ps, 11.3 to 12.0 ps measured) and the hold
  margin (5 ps): its loads move to its input net, and the buffer and its
  output net go. 16 buffers, on ``u_lookup/stash_addr_q`` and ``u_rx``
  registers.
- Skew pads (``flow/skew_pads.tcl``) follow on the endpoints still failing:
  one, ahead of ``u_parser/u_record_gate/u_icg_2`` (least hold slack 23.0 ps,
  6 pins for hold repair, launch room 242.1 ps).
- Hold repair with 5 ps of margin: 3 buffers.
- The first try stopped with GRT-0703 inside the incremental route after
  ``remove_buffers`` had taken out eight buffers, one command each; the
  buffers are now taken out on the database (569da03).

::

  round: 16 hold buffers taken off paths below the margin
  skew: skew_pad_20125 ahead of u_parser/u_record_gate/u_icg_2 (least hold slack 23.0 ps, 6 pins for hold repair, launch room 242.1 ps)
  eco: before slow   setup   -17.9 ps tns    -35.9 ps    5 ends  hold    22.9 ps  slew    0  cap   0
  eco: before fast   setup   170.2 ps tns      0.0 ps    0 ends  hold     2.8 ps  slew    0  cap   0
  eco: edited slow   setup     7.5 ps tns      0.0 ps    0 ends  hold    22.9 ps  slew    0  cap   0
  eco: after  slow   setup     6.7 ps tns      0.0 ps    0 ends  hold    22.5 ps  slew    0  cap   0
  eco: after  fast   setup   170.0 ps tns      0.0 ps    0 ends  hold     4.9 ps  slew    0  cap   0
  eco: 4 cells added, 0 resized (0 threshold swaps kept their wires), 0 moved, 16 removed, 24 nets rerouted, 0 markers
  eco: no figure worse than before, 24:32 in all

- Setup at SS went from -17.9 to +6.7 ps with no failing endpoint, and hold
  at FF from +2.8 to +4.9 ps. No figure is worse than before the stage. The
  edits' estimate (+7.5 ps) was within 1 ps of the routed result.
- 24 nets were routed again; detailed routing took 22 minutes and ended with
  no marker.

The frozen build's sign-off
---------------------------

From the project root at 569da03, with ``build`` pointing at R17's build folder
and the pending list without the slack row:

::

  signoff run signoff/dse.toml -j 5 --record
  PASS  lock         2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS dse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the release run after it, which compares the figures just recorded:

::

  signoff run signoff/dse.toml --release -j 5
  SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Setup at SS +6.7 ps (``u_table/u_way0/compare_key[22]`` to
  ``u_lookup/stash_addr_q[63]``, the path that failed by 17.9 ps in R15), TT
  +123.8 ps, FF +170.7 ps; shift +110.2 ps at SS.
- Hold +4.9 ps at FF (a scan input of ``u_parser``), +12.3 ps at TT, +22.5 ps
  at SS.
- No slew or capacitance miss at any corner; IR drop 1.91% on VDD and 1.90% on
  VSS; port registers within 39.0 ps of the mean arrival; power 94.2 mW.
- 67,155 placed cells (12 fewer than R15), 9,216.9 um2 of cells.
- The worst paths are in ``r17_worst_paths.txt``.

The project's own checks on R17
-------------------------------

Run by hand in the clone after ``make final`` (``make check-plan-final
clock-check fix-wires round-wires``):

- ``check-plan-final``: PLAN PASS, 67,155 cells with 17.9% SLVT, start
  utilization 52.3%, 9,686 scan flops.
- ``clock-check``: fails, insertion 396.2 ps at SS against 350 and skew 96.8,
  90.0 and 87.9 ps at SS, TT and FF against 80: the tree is R13's, and the pad
  did not move the latest sink.
- ``fix-wires``: fails. Of the 24 nets the stage rerouted, 20 changed, and 26
  nets that it did not touch changed their wires too (13 of them clock nets;
  0.9 um of length in all).
- ``round-wires`` on the first round, as in R15: fails (799 untouched nets).
- ``make views-one`` (2 threads): every view check passes; 68,658 SPEF nets,
  ``clk`` clock-to-output 586.2, 457.1 and 388.2 ps at SS, TT and FF, and the
  tree from the clock pin 262.9 to 368.4 ps at SS.

The late-kit ECO on R17
-----------------------

``make eco-kit`` in the same clone started the late-kit ECO on R17's final
database (R18) as soon as it was written. Its round's own figures before and
after the edits:

::

  eco: before slow   setup   -28.5 ps tns   -554.5 ps   64 ends  hold    20.4 ps  slew    5  cap   0
  eco: before fast   setup   155.1 ps tns      0.0 ps    0 ends  hold     2.1 ps  slew    2  cap   0
  eco: edited slow   setup    -0.2 ps tns     -0.2 ps    1 ends  hold    -6.9 ps  slew    2  cap   0
  eco: edited fast   setup   155.1 ps tns      0.0 ps    0 ends  hold   -18.3 ps  slew    2  cap   0
  eco: 1837 nets to reroute

- Under the raised capacitance R17 reads -28.5 ps at SS (35.2 ps below its
  +6.7 ps, as R15 lost 34.9 ps), so the ECO starts 24 ps better than R16.
- Its detailed route stopped once with DRT-1231 on the same untouched net as
  R16's (``u_parser/_00166_``) and started again. The run was stopped 39
  minutes in, before that second route had ended, to leave memory for the
  frozen build's release run and the CI check beside it; R18 kept no
  database and has no sign-off.
