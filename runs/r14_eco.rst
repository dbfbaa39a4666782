R14 Late-kit ECO on the closing run's frozen build
==================================================

The ECO was built by the same ``make signoff`` as R13, in the same clone at
commit 9c25f81, from R13's frozen final database: ``make kit`` (the 41 banned
cells of each Vt, capacitance +12% on M2 to M7, as in R12), then the
``eco-kit`` target with ``flow/eco_kit.tcl`` as the round's edits, at 8
threads.

The first build of the round was killed by the kernel's out-of-memory killer
after 87 minutes, in its detailed route, when two more sign-off runs of the
frozen build were started beside it from the project root (the route takes
24 GB of the 47). ``make signoff`` went on with its other steps and built the
ECO again when it reached ``eco-signoff-run``; that second build gives every
figure below. The two sign-off runs were made again, with an out-of-memory
priority that gives them up first.

Banned cells
------------

The frozen build of R13 holds 263 banned instances of 14 masters (``AO31``,
``AO32``, ``AO33``, ``OA31`` and ``OA33`` in their Vts; no AOI, OAI, XOR or
XNOR cell is banned there). Each was replaced at its own site by allowed cells
of the same function, checked against its Liberty function before the
database was touched: 557 cells added, 40.080 um2 of banned cells replaced by
48.785 um2.

::

  eco_replace: AO32x1_ASAP7_75t_R         115 -> AND3x1_ASAP7_75t_R + AO21x1_ASAP7_75t_R
  eco_replace: AO31x2_ASAP7_75t_SL         26 -> AND3x1_ASAP7_75t_SL + OR2x2_ASAP7_75t_SL
  eco_replace: OA31x2_ASAP7_75t_SL         21 -> OR3x1_ASAP7_75t_SL + AND2x2_ASAP7_75t_SL
  eco_replace: 263 banned instances of 14 masters replaced, 557 cells added, 0 resized, 40.080 -> 48.785 um2

The change report was not written (see below).

Repair under the raised capacitance
-----------------------------------

::

  eco: before slow   setup   -94.9 ps tns  -1961.1 ps   93 ends  hold    22.1 ps  slew  143  cap   0
  eco: edited slow   setup   -94.9 ps tns   -279.4 ps    8 ends  hold    22.1 ps  slew   91  cap   0
  eco: 667 cells added, 173 resized (163 threshold swaps kept their wires), 0 moved, 263 removed
  eco: 1859 nets to reroute

- Under the raised capacitance the frozen build reads -94.9 ps at SS, 53.9 ps
  worse than with the kit's own rules (-41.0 ps), and 143 slew pins (80).
- Threshold swaps alone took the failing endpoints from 93 to 8 but not the
  worst one, whose cells were already SLVT.
- Detailed routing of the 1,859 nets took 87 minutes and ended with 3
  markers; after eight passes 751 had still been left, mostly M2 shorts and
  end-of-line keep-outs, where R12's route was down to 89. The round then sent
  the marked nets round again, and that route ended with none after 24
  minutes.

After routing
-------------

::

  eco: before slow   setup   -94.9 ps tns  -1961.1 ps   93 ends  hold    22.1 ps  slew  143  cap   0
  eco: after  slow   setup  -146.7 ps tns  -4513.9 ps  100 ends  hold    22.5 ps  slew  170  cap   0
  eco: after  fast   setup   163.2 ps tns      0.0 ps    0 ends  hold    -0.7 ps  slew  137  cap   0
  eco: 667 cells added, 173 resized (163 threshold swaps kept their wires), 0 moved, 263 removed, 1860 nets rerouted, 0 markers
  Error: eco_round.tcl, 451 eco: worse than before: slow setup slack, slow setup total, slow setup endpoints,
    slow slew, fast hold slack, fast hold total, fast hold endpoints, fast slew

- Routed, the 1,860 nets came out far longer than their estimate: setup went
  from -94.9 ps to -146.7 ps at SS, slew from 143 to 170 pins, and hold at FF
  from +1.6 ps to -0.7 ps. The round refuses a result worse than its input, so
  it stopped with an error and make deleted its database, as it deletes every
  target of a failed recipe. The edited database before routing
  (``reports/5_3_fill_edited.odb``) and the route with three markers before the
  retry are kept; the routed result is not, so no ECO GDS exists and the ECO's
  sign-off, its views, its own checks and its change report were not made.
  The round now copies a refused result to ``reports/<stage>_refused.odb``
  before it stops (after this run, not yet exercised).
- ``make signoff`` would have built the ECO a third time for its next step, so
  it was stopped there. Its frozen-build steps had run: see R13.
- In the ECO the threshold swaps kept their wires, as they did in R13's round,
  but the banned-cell replacement alone puts 557 cells down beside locked
  neighbours and reroutes every net of them, and their wires detour round the
  kept ones. In R12 the same edits on the R11 database went from -142.3 ps to
  -164.4 ps. An ECO that meets its targets needs either routing that is not
  held to the old wires around the replaced cells, or a frozen build with the
  54 ps of setup and the slew room that the raised capacitance takes
  (R13 before the ECO: -41.0 ps and 80 pins).

