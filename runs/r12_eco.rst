R12 Late-kit ECO on the frozen build
====================================

The kit update was applied by ``make kit``: the 41 banned cells of each Vt
(123 Liberty cells: AO, OA, AOI and OAI cells with a term of three inputs, and
XOR2 and XNOR2 below x1) get ``dont_use`` in all 36 Liberty files that hold
them, and the M2 to M7 capacitance is raised 12% in the layer RC of the
estimates (six ``set_layer_rc`` figures and the two ``set_wire_rc`` averages)
and in 1,704 rows of the extraction rules. Resistance, M1, M8 and M9 are
unchanged. The update stops on a kit that lacks a table it must change
(``make kit-fails``, a rules file without M5 tables).

The ECO ran the repair round of R11 on the frozen final database of R11, with
the updated kit standing in for the platform (``FLOW_HOME`` pointing at a
flow home whose ``asap7`` is the kit) and ``flow/eco_kit.tcl`` as its edits,
at 8 threads. The commands were those of the ``eco-kit`` target, run by hand
for the reason given in R11.

Banned cells
------------

The frozen build holds 285 banned instances of 15 masters, all ``AO31``,
``AO32``, ``AO33``, ``OA31`` and ``OA33`` (no AOI, OAI, XOR or XNOR cell is
banned there). Each was replaced at its own site by allowed cells of the same
function, checked against the banned cell's Liberty function over every input
combination before the database was touched.

The change report (:doc:`r12_eco_changes`, written by ``scripts/eco_report.py``
from the frozen and ECO databases) lists each banned master with its count and
its replacement.

The replacement added 604 cells (43.7 to 52.9 um2). On the R09 database the
same replacement was proven equal to the original netlist by Yosys and ABC
(``iprove`` on the miter with flops and SRAMs cut, UNSATISFIABLE, and
SATISFIABLE on a deliberately wrong group); that proof was not repeated on R11
and its scripts are not committed.

Repair under the raised capacitance
-----------------------------------

::

  eco: before slow   setup  -142.3 ps tns  -2731.4 ps  157 ends  hold    16.0 ps  slew  117  cap   0
  eco: edited slow   setup     0.0 ps tns      0.0 ps    0 ends  hold    16.0 ps  slew   17  cap   0
  eco: 731 cells added, 158 resized (123 threshold swaps kept their wires), 0 moved, 285 removed
  eco: 2120 nets to reroute

- With the raised capacitance the frozen build reads -142.3 ps at SS, 22.7 ps
  worse than with the unchanged rules (-119.6 ps), and 117 slew pins.
- Threshold swaps and sizing came first, then the full repair and hold repair.
- 731 added, 285 removed and 158 resized instances are 1,174 changes against
  the frozen build's 65,607 placed cells, 1.79% against the 10% limit. 889 of
  them are the banned-cell replacement, 158 resized cells are put down to the
  setup repair, 119 buffers to slew and capacitance and 8 to hold.

After routing
-------------

::

  eco: detailed route done at 63:24, 0 markers
  eco: after  slow   setup  -164.4 ps tns  -5631.7 ps  177 ends  hold    -3.2 ps  slew  138  cap   0
  eco: after  fast   setup   144.2 ps tns      0.0 ps    0 ends  hold   -14.2 ps  slew   72  cap   0
  eco: worse than before: slow setup slack, slow setup total, slow setup endpoints, slow hold slack, ...

- Detailed routing of the 2,120 nets ended with no marker after an hour, most
  of it on a few stubborn markers.
- As in R11, the rerouted nets came out longer than their global route.
  Setup at SS ended at -164.4 ps, 22 ps worse than before the ECO, hold misses
  by 14.2 ps at FF on one endpoint, and 138 pins are over the slew limit. The
  round therefore fails its own bar, and stops with an error after writing the
  routed database.
- The ECO's final stage, GDS and checks were then run on that database by
  hand, with the updated kit standing in for the platform.

Checks on the ECO build
-----------------------

- ``scripts/banned_cells.py`` finds no banned cell in the ECO database, in any
  Vt, and 285 in the frozen one.
- ``scripts/eco_report.py``: 1,174 changed instances, 1.79% against 10%, no
  banned cell left.
- The clock check with the updated extraction: 386.7 ps of insertion at SS,
  313.0 at TT and 280.2 at FF, with 83.5, 68.0 and 66.4 ps of skew, so the
  tree lost 21 ps of insertion and 14 ps of skew at SS to the raised
  capacitance (R09's measurement gave 15.5 and 8). It fails on insertion and
  on skew at SS.
- The plan check passes on the ECO database (66,053 cells, 17.9% SLVT), and
  the scan shift passes through all nine chains and fails on its swapped copy.

Sign-off
--------

``signoff run signoff/dse_eco.toml`` (same limits, the updated extraction rules
at SS, TT and FF, ``[frozen]`` from the frozen final database):

::

  SIGNOFF FAIL dse_eco (not signed off): 24 passed; failed: rtl, goals, record; open: ir, slack, electrical

- ``frozen`` passes: ports, pin order and outline are those of the frozen
  build (7 unchanged cells moved, 2,913 nets rerouted by sign-off's count).
- ``goals``: ``eco_changed_percent`` is 1.79 against 10 and passes. Sign-off
  measures no ``banned_cells`` figure, so that goal cannot be judged there; it
  is a 'tool:' row in ``signoff/pending``, and ``scripts/banned_cells.py``
  stands in (0 in the ECO build, 285 in the frozen one).
- ``rtl`` reports 19 next states of ``u_learner.entry_state`` registers as
  differing from the RTL, while ``equiv`` proves all 9,686 registers of the
  same netlist equal to the synthesized netlist, and the frozen layout of
  that netlist passes ``rtl``. Both cannot hold; the row is a 'tool:' row and
  its cause was not found in this run.
- ``record`` failed because ``runs/signoff.csv`` held no ECO figures. A second
  run, with the two 'tool:' rows in ``signoff/pending`` and ``--record``, gave
  the verdict below and wrote the ECO's rows of ``runs/signoff.csv``::

    SIGNOFF OPEN dse_eco (not signed off): 24 passed; open: rtl, ir, slack, electrical, goals
- Open, as for the frozen build: setup, slew and IR drop.

Unchecked in this run: the hand-off views of the ECO build (``make views
VIEWS_BUILD=build/dse_eco``), the release runs, and the equivalence proof of
the replacement on this database by the project's own scripts.

Views, built later
------------------

The ECO build's hand-off views were written afterwards from the R12 database,
with the updated kit standing in for the platform (``make views-one THREADS=4
VIEWS_BUILD=build/dse_eco VIEWS_PLATFORM=build/kit_home/platforms/asap7
VIEWS_RULES=build/kit/rcx_patterns.rules``, with the view scripts of 9c25f81). All
108 view checks pass: 67,552 SPEF nets, ``clk`` clock-to-output 633.8, 490.9
and 412.3 ps at SS, TT and FF, and the ``clk`` tree from the pin 263.8 to
359.1 ps at SS.
