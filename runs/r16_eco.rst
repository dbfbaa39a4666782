R16 Late-kit ECO on the closing run's frozen build (R15)
========================================================

The ECO was built by the same ``make signoff SIGNOFF_ARGS=--record`` as R15's
sign-off, in the same clone at commit 7ee5c17, from R15's frozen final
database: ``make kit`` (41 banned cells of each Vt marked in 36 Liberty files,
capacitance x1.12 on M2 to M7 in 8 layer RC figures and 1,704 rule rows), then
the ``eco-kit`` target with ``flow/eco_kit.tcl`` as the round's edits, at 8
threads.

What changed since R14
----------------------

- The ECO's repairs all run on the input's extraction (7ee5c17). On R13's
  database, repairs made after any net had been estimated from the placement
  were judged on placement estimates of every net: threshold swaps judged at
  -22.5 ps read -97.4 ps with the extraction put back.
- After the edits, ``refresh_parasitics`` estimates the nets whose pins changed
  from the placement and reads the rest from the input's extraction
  (``scripts/spef_drop.py``), for the figures that the round prints. R14
  printed its edits at -94.9 ps, as before them, with the changed nets on
  their pins' load alone.
- The new cells of the replacement may be sized (the frozen cells are
  dont-touch for that pass).
- A routed ECO that the round judges worse than its input is kept for
  sign-off to judge (``flow/eco_kit.mk``); R14 lost its only routed database
  to that refusal.

Banned cells
------------

R15's frozen build holds 263 banned instances of 15 masters, all AO31, AO32,
AO33, OA31 and OA33 in their Vts (no AOI, OAI, XOR or XNOR cell is banned
there). Each was replaced at its own site by allowed cells of the same
function, checked against its Liberty function before the database was
touched: 557 cells added, 40.080 um2 of banned cells replaced by 48.785 um2.

::

  eco_replace: AO32x1_ASAP7_75t_R         115 -> AND3x1_ASAP7_75t_R + AO21x1_ASAP7_75t_R
  eco_replace: AO32x1_ASAP7_75t_SL         34 -> AND3x1_ASAP7_75t_SL + AO21x1_ASAP7_75t_SL
  eco_replace: AO31x2_ASAP7_75t_SL         24 -> AND3x1_ASAP7_75t_SL + OR2x2_ASAP7_75t_SL
  eco_replace: OA31x2_ASAP7_75t_SL         21 -> OR3x1_ASAP7_75t_SL + AND2x2_ASAP7_75t_SL
  eco_replace: 263 banned instances of 15 masters replaced, 557 cells added, 0 resized, 40.080 -> 48.785 um2

The round
---------

::

  eco: before slow   setup   -52.8 ps tns   -824.8 ps   70 ends  hold    20.4 ps  slew    5  cap   0
  eco: before fast   setup   155.0 ps tns      0.0 ps    0 ends  hold    -0.3 ps  slew    2  cap   0
  eco: edited slow   setup     5.8 ps tns      0.0 ps    0 ends  hold    -3.9 ps  slew    2  cap   0
  eco: edited fast   setup   155.0 ps tns      0.0 ps    0 ends  hold   -14.1 ps  slew    2  cap   0
  eco: after  slow   setup  -112.6 ps tns  -3995.8 ps   77 ends  hold    10.6 ps  slew   70  cap   0
  eco: after  fast   setup   153.9 ps tns      0.0 ps    0 ends  hold    -4.0 ps  slew   56  cap   0
  eco: 659 cells added, 141 resized (124 threshold swaps kept their wires), 0 moved, 263 removed, 1889 nets rerouted, 0 markers

- Under the raised capacitance the frozen build reads -52.8 ps at SS, 34.9
  ps worse than with the kit's own rules (-17.9 ps), 5 slew pins (none), and
  -0.3 ps of hold at FF (+2.8 ps).
- The edits: 80 slew buffers, 131 threshold swaps and 13 size-ups, 22 hold
  buffers. Their figures (+5.8 ps) come from the changed nets' placement
  estimates and are 118 ps optimistic against the routed result.
- Detailed routing of the 1,888 nets stopped once with DRT-1231 on a pin of
  an untouched net (``u_parser/w0[165]``), whose net then lost its wires too,
  and the second route ended with no marker; the round took 52 minutes.
- Routed and extracted, setup fell from -52.8 to -112.6 ps at SS, slew rose
  from 5 to 70 pins and hold at FF from -0.3 to -4.0 ps. The round judged the
  result worse than its input on all three and said so, and the database was
  kept for sign-off. R12 (on R11) went from -142.3 to -164.4 ps, R14 (on R13)
  from -94.9 to -146.7 ps: in each ECO the rerouted nets of the replacement
  and repair came out 20 to 60 ps slower than before the edits.

The ECO build's sign-off
------------------------

``make signoff`` ran the ECO's sign-off (``signoff run signoff/dse_eco.toml -j 6
--record``) once the ECO was built. There the lock is not applicable:

::

  PASS  frozen       3 of 3 items passed (ports, pin order and outline unchanged)
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 70 pins over; worst u_lookup/read_addr[237]$_DFF_P_/D 0.494 ns (at most 0.32)
  OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.11262 ns (at least 0), u_parser/emit_buffer$_SDFFE_PP0P_/QN to
            u_parser/candidate_4$_SDFFE_PP0P_/D; 77 of 20769 endpoints miss, by 3.996 ns in all
          fail hold/func/FF: -0.004027 ns (at least 0), u_parser/lease[24]$_DFF_P_/QN to
            u_parser/request_addr[31]$_DFF_P_/SI; 2 of 20717 endpoints miss
  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row dse_eco:ir: remove the row
  OPEN  goals        5 of 6 items passed
          pass eco_changed_percent: 1.5826 (at most 10)
          error banned_cells: this run measured no figure banned_cells
  SIGNOFF FAIL dse_eco (not signed off): 24 passed; failed: ir; open: slack, electrical, goals

- **Changed instances**: 1.58% of the frozen build's cells (659 added, 263
  removed, 141 resized), against the 10% limit.
- **IR drop** passes: 1.95% on VDD and 1.92% on VSS under the raised
  capacitance, so the pending row for it is removed.
- **Setup** at SS: -112.6 ps on 77 endpoints, TT +103.8 ps, FF +154.4 ps.
  **Hold** at FF: -4.0 ps on 2 scan inputs of ``u_parser``.
- **Slew**: 70 pins at SS, 54 at TT, 56 at FF.
- Routing, DRC, LVS, equivalence, clocks (port registers within 39.1 ps of
  the mean), power (94.7 mW) and the bench pass.
- The banned-cell goal cannot be judged by sign-off, which measures no
  ``banned_cells`` figure; ``scripts/banned_cells.py`` stands in (below).

From a copy of the project at the same pending list (the IR row removed),
with ``build`` pointing at R15's build, where R16's ECO lies, two more runs
(3 and 4 jobs, each with an output folder of its own). The first release
attempts were stopped to keep memory for the detailed routes beside them:

::

  signoff run signoff/dse_eco.toml
  SIGNOFF OPEN dse_eco (not signed off): 27 passed; open: slack, electrical, goals

  signoff run signoff/dse_eco.toml --release
  SIGNOFF FAIL dse_eco (not signed off): 27 passed; failed: slack, electrical, goals

The project's own checks on the ECO build
-----------------------------------------

All in the same ``make signoff``, which ended ``signoff: 13 passed, 6
failed``: the frozen sign-off (the stale pending row, see R15), the two clock
checks, the two routed-wire comparisons and the ECO's sign-off failed.

- ``make eco-banned``: no banned instance of any Vt in the ECO database
  (179 masters); ``make eco-banned-fails`` finds the 263 instances of 15
  masters in the frozen database and fails, as it must.
- ``make eco-report``: 1,063 changed of 67,167 standard cells, 1.58% against
  10%, no banned cell left. The report is ``r16_eco_changes.rst``:
  banned-cell replacement 557 added and 263 removed, setup 141 resized, hold
  22 added, slew and capacitance 80 added.
- ``make eco-clock-check`` (updated rules): fails, insertion 412.7 ps at SS
  (``u_learner/request_q[7]``), 342.7 at TT, 309.3 at FF; skew 103.3, 94.7 and
  92.7 ps. The frozen build reads 396.3 ps and 96.7 ps with the kit's rules.
- ``make eco-check-plan``: PLAN PASS, 67,563 cells with 18.2% SLVT.
- ``make eco-scan-shift``: all nine chains shift through the ECO netlist; the
  swapped copy fails, as it must.
- ``make eco-round-wires``: fails. 830 nets that the ECO did not touch changed
  their wires (25 clock nets), and 1,491 of the 1,889 touched nets changed.
- ``make views-one`` for the ECO build with the kit's platform and rules (2
  threads): every view check passes.
