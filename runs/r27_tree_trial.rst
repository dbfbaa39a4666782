R27 The tree from the register centre, second form, judged at the tree stage (trial)
===================================================================================

R27 takes the third clock-tree design of the plan (*Clock tree*, Tree from
the register centre) from where R26 left it. It reads the levels below the
taps, fixes what they showed, and runs the trim and the tree stage's timing
repair on the best form. It is a trial. The flow's default stays release 1.0's
tree. The trial's changes to ``flow/cts.tcl`` and ``flow/route.tcl`` are
kept as ``flow/trials/clock_tree/flow.patch`` against e5e46f3.
All runs used the placed database of R24's clean build (``3_3_place.odb``,
R13's placement). Each tree was built with the tree stage stopped after the
build (``CTS_STOP_BUILT=1``), at 3, 4 or 8 threads, and timed on the
placement estimate. Most were also timed on a global route with the non-leaf
clock nets held to the layers named (4 threads). The figures were printed by
a working form of ``flow/trials/clock_tree/judge.tcl`` that makes the same
measurements. The committed script was run once, on F's trimmed tree with the
placement estimate, and gave the same figures as that form (343.6 to 377.0 ps).

Calibration
-----------

The plan judges the tree on estimates calibrated against
extraction. Both estimates were run on release 1.0's final database (R24's
clean build of R21, ``6_final.odb``), whose extracted insertion at SS is
399.4 ps by ``make clock-check``:

.. list-table::
   :header-rows: 1

   * - parasitics on R21's final database
     - latest late arrival at SS (ps)
     - against extraction
   * - placement estimate (28 ohm/um for clock wires)
     - 410.3
     - 10.9 ps high
   * - global route with the clock on M4 to M7
     - 426.7
     - 27.3 ps high
   * - extraction (``make clock-check``)
     - 399.4
     -

The trial tree puts more of its wire on M6 and M7 than release 1.0's tree.
The placement estimate counts 28 ohm/um there, where the kit gives about 12.
So the global-route figure is the nearer one for this tree. But its offset was
measured on another tree, so both figures are given below.

What R26's levels showed
------------------------

The per-group figures of R26's tree (the ``G`` lines of the judge) put the
latest groups in three causes:

- The slowest heads were ``ICGx4`` and ``ICGx5`` gates driving five to eight
  leaves, at 37 to 53 ps a cell on the placement estimate. The kit's
  ``ICGx5p33DC`` to ``ICGx8DC`` have a stronger output stage: at 46 fF and
  20 ps of input slew, ``ICGx8DC`` takes 38.8 ps at SS against 60.7 for
  ``ICGx5`` (SLVT Liberty), for 5.9 fF of clock input against 2.2.
- Gate copies formed by count alone spanned up to 44 x 52 um, so some head
  nets took up to 23 ps from the head's output to its farthest leaf on the
  placement estimate, and up to 66 ps on a global route (form A below). On a
  global route with the clock on M6 and M7 those nets are non-leaf clock nets,
  held to M6 and M7, and detoured where the table stacks' east-west traffic
  fills M6.
- Taps at the centre of their heads stand at different distances from their
  column node, so the tap inputs spread by 34 ps on the placement estimate.

Forms tried
-----------

Every form keeps R26's trunk (two ``BUFx16f``), root, halves and quadrants.
The columns are the eight H-tree nodes below the quadrants. Figures are at SS:
the latest group's mean register latency, and where measured the late arrival
over all 9,565 ``clk`` sinks.

.. list-table::
   :header-rows: 1

   * - form
     - heads, taps
     - placement estimate
     - global route, clock M6 to M7
   * - R26: at most 8 leaves a head, 12 heads a tap at their centre
     - 237, 26
     - group 350.8
     - group 416.4 (one quadrant net detoured)
   * - R26 with the stronger gates (A)
     - 237, 26
     - group 340.7
     - group 342.8 (M5 to M7: 348.1; M4 to M7: 389.2)
   * - A's gates, taps at the grid cell centres, no columns, at most 6 leaves
       within 20 um a head, 8 heads a tap
     - 486, 81
     - group 378.8
     - not run
   * - A's gates, taps at the grid cell centres, no columns, 8 heads a tap (C)
     - 237, 45
     - group 361.0
     - not run
   * - A with at most 8 leaves within 30 um a head (E)
     - 357, 44
     - group 350.5
     - group 314.0 (M5 to M7: 340.3)
   * - E with ``ICGx4`` and ``ICGx5`` for two and three leaves and ``BUFx12f``
       free groups (F)
     - 357, 44
     - group 347.0, sinks 291.0 to 377.0
     - group 315.8, sinks 269.6 to 343.0
   * - F with 6 heads a tap (G)
     - 357, 85
     - sinks 294.7 to 411.1
     - sinks 264.6 to 346.7
   * - F with a 25 um head span (H)
     - 412, 71
     - sinks 292.2 to 381.9
     - sinks 272.4 to 348.7
   * - F with the taps at the grid cell centres (I)
     - 357, 44
     - sinks 289.8 to 368.3
     - sinks 267.0 to 408.6
   * - I with 6 heads a tap (J)
     - 357, 85
     - sinks 290.2 to 367.4
     - sinks 264.6 to 377.7

E and F are the best forms on the global route (latest group 314.0 and 315.8 ps). F, with the stronger small gates, is faster on the placement estimate (347.0 against 350.5 ps), and it is the form in the patch.
Taps at the cell centres (C, I, J) bring the tap inputs together (222.2 to
241.7 ps on I's placement estimate). But 16 to 40 of their taps fall on
SRAMs and move off (11 of F's), and their tap nets cross the cell. On the
global route those nets are held to M6 and M7 and detour, and the latest
sinks of I and J come 35 to 66 ps later than F's.

The tree stage on F
-------------------

F's tree stage then ran in full: trim, timing repair and the constraints after
the tree (``make build/dse/4_cts.odb`` in the trial checkout, 8 threads). The trim
added 629 ``BUFx4`` pads in three rounds (308, 270, 51). The register groups
then lay within 322.1 to 347.0 ps on the placement estimate. The stage's
repair left setup at -1.3 ps and hold at +12.5 ps on that estimate.

.. list-table::
   :header-rows: 1

   * - level (input), SS
     - placement estimate
     - global route, clock M6 to M7
   * - ``clock_trunk_1``
     - 48.1
     - 38.7
   * - ``clock_root``
     - 96.0
     - 77.5
   * - halves
     - 136.6 to 137.9
     - 114.1 to 114.5
   * - quadrants
     - 168.9 to 170.8
     - 143.8 to 144.5
   * - columns
     - 196.0 to 202.8
     - 169.9 to 174.3
   * - taps
     - 223.2 to 276.7
     - 197.6 to 229.2
   * - register groups (mean)
     - 322.1 to 347.0
     - 279.3 to 329.3
   * - all sinks, late arrival
     - 343.6 to 377.0
     - 301.3 to 356.5

``r27_tree.png`` draws this tree over the floorplan from its
``4_1_tree.odb`` (``make tree-picture TREE_ODB=...``, ``scripts/tree_picture.py``).
Each buffer level has a colour, and straight lines join each buffer to its
loads. The taps stand at their heads' centres, 5.9 to 71.7 um (Manhattan,
30.4 um on average) from their column node. The two column nodes north of the
root, moved 6.4 and 9.5 um off SRAMs, drive taps across the table stacks.

Against the budget of 326 ps for insertion and 74 ps for skew at SS:

.. list-table::
   :header-rows: 1

   * - estimate
     - insertion
     - less its offset on R21
     - skew
   * - placement estimate
     - 377.0
     - 366.1
     - 33.4
   * - global route, clock M6 to M7
     - 356.5
     - 329.2
     - 55.2

The skew is within its budget on both estimates. Insertion misses its 326 ps
on both, by 40.1 ps and by 3.2 ps. So the tree misses at the tree stage, and
as the plan requires, no later stage ran. The trim made the latest sink later
on the global route: 343.0 ps before the trim and 356.5 ps after it. It times
the groups on the placement estimate, and a group that is early there is not
always early on the route. Before the trim, F read 343.0 ps and 73.4 ps of
skew on the global route, 315.7 ps less the offset. That is within both
budgets on that estimate, but not on the placement estimate (366.1 ps).

Routing the held nets
---------------------

``flow/route.tcl`` was started on F's tree stage with the clock range at M6
and M7, to see whether the flow's global route takes the held nets. The trim's
pads drive heads, so 1,050 or so non-leaf clock nets (trunk and H-tree,
taps, heads and pads) were held to M6 and M7. Release 1.0's global route
clears its overflow in 10 extra rounds (R24's clean build). This one still had overflow after 49 extra
rounds (about 20 minutes). The router then dropped the double-spacing rule of
``clock_quadrant_0_1_clk`` and started 50 more rounds. It was stopped
at the 23rd of those, about 30 minutes after the router started, with the
overflow not cleared. It is not part of the judgement.

Two probes after the judgement
------------------------------

Both are in the patch behind settings that are off by default. Neither
helped, and neither is understood in full.

- ``TREE_HOLD=upper`` types the 44 tap nets and the 357 head nets as signal
  nets after the build, so that only the 17 trunk, H-tree and column nets
  should be held to M6 and M7. The database kept the type (``clock_tap_3_clk``
  read back as a signal net), but the global route gave the same figures as
  F's to the tenth of a picosecond (sinks 269.6 to 343.0 ps) and still
  finished with congestion. So in this build the router does not decide its
  clock nets by the net's type alone.
- ``TREE_TRIM=leaves`` replaces the pads with weaker leaves, timed on a global
  route. A group more than 10 ps ahead of the latest took the next weaker
  leaf buffer, a round at a time. After five rounds (950 to 893 leaves a
  round), 891 of the 986 leaves were ``BUFx2``, yet the earliest group mean
  had moved from 251.0 to 243.0 ps, not later. The cause was not found, and
  the probe was stopped during its timing repair.

Cause of the miss
-----------------

- Too much lies above the taps. The six buffer levels from the pin to the
  tap inputs (two trunk buffers, root, halves, quadrants, columns) take 197.6
  to 229.2 ps on the global route. The plan budgeted 150 ps to the taps'
  inputs (70 for the trunk, 45 and 35 for the two H levels). R27 measured
  77.5 ps to the root and 120 to 152 ps more to the taps' inputs. With the
  tap, head and leaf below them, only the untrimmed form F on M6 and M7 stays
  under 326 ps less the offset, with 0.6 ps of skew to spare.
- The tree is only that fast with its upper nets on M6 and M7. The router's
  only layer control for clock nets is a range for every non-leaf clock net.
  Every net above the leaves is held with the H-tree, the heads' and pads'
  nets too. Over the table stacks, M6 already carries the east-west traffic,
  so those nets detour there, and the flow's global route does not clear the
  overflow. With M5 added (M5 to M7), E's route cleared its overflow within
  the judge's 30 rounds, but its latest group came 26.3 ps later (340.3
  against 314.0 ps).
- The trim times the groups on the placement estimate, which reads the M6 and
  M7 nets at more than twice their resistance. So it pads the wrong groups on
  the route, and each pad is one more held net.

Not run: the tree stage's global route to its end, detailed routing, the
repair round and every later stage, the extraction of the trial tree, the
late-kit ECO on it, and sign-off. The clock limits stay in
``signoff/pending``.
