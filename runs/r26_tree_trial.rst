R26 A tree from the register centre, judged at the tree stage (trial)
======================================================================

R26 is the first run of the third clock-tree design, derived in the plan
(*Clock tree*, Tree from the register centre). It is a trial. The flow's
default stays release 1.0's tree, and the trial's change to
``flow/cts.tcl`` is kept as ``flow/trials/clock_tree/flow.patch`` (in the form R26 ran, at e5e46f3; R27 replaced it) against
0c3004d. It ran in a clone of 0c3004d on the placed database of R24's clean
build (``3_3_place.odb``, R13's placement), at 8 threads. The tree stage
stopped after the tree was built (``CTS_STOP_BUILT=1``, which writes
``4_0_built.odb``), ahead of the trim and the timing repair, since the tree
missed its budget. No later stage ran.

Review before the run
---------------------

The changed plan was read against the requirements before the tree was
built. The rows are CR1 to CR11 in the design review. Four findings changed
the trial before its measured run:

- the first H drove four nodes on one 257 um net (about 66 ps of slew at SS,
  by the review's figures), so the H-tree now has a buffer at every junction
  (root, two halves, four quadrants, eight columns);
- six taps fell on SRAMs, so taps now stand at the centre of their heads,
  at most twelve heads a tap, and a point on an SRAM moves to the nearest
  free edge;
- SRAM clock pins were hidden in a free group's mean, so each SRAM has a
  group buffer and leaf of its own;
- the router has no per-net layer range, but it applies the clock range to
  non-leaf clock nets only, so the trunk and H-tree nets can be held to M6
  and M7 with ``set_routing_layers -clock M6-M7`` while leaf and head nets
  keep M2 to M7.

Result
------

The trial design built 162 gates with 38 copies, 27 free groups and 10 SRAM
groups (237 heads) on 26 taps. The arrival at SS at the input of each level
came out like this. Group figures are mean register arrivals, before any
balance pad:

.. list-table::
   :header-rows: 1

   * - level (input)
     - placement estimate, 28 ohm/um
     - global route, clock M4 to M7
     - global route, clock M6 to M7
   * - ``clock_trunk_1``
     - 48.1
     - 47.5
     - 40.1
   * - ``clock_root``
     - 96.0
     - 91.0
     - 77.7
   * - halves
     - 136.6 to 137.9
     - 128.8 to 129.6
     - 114.5 to 114.8
   * - quadrants
     - 168.9 to 170.8
     - 160.1 to 161.6
     - 144.3 to 145.1
   * - columns
     - 196.0 to 202.8
     - 186.6 to 192.0
     - 169.9 to 240.3
   * - taps
     - 219.2 to 252.7
     - 210.5 to 255.0
     - 193.2 to 302.8
   * - register groups
     - 265.9 to 350.8
     - 260.6 to 386.3
     - 244.6 to 416.4

The budget is 265 ps at the latest register and 326 ps with room for the ECO.
On every estimate the latest group is over 326 ps, and the spread between
groups (85 to 172 ps) is far over the 25 ps that the trim leaves. So the tree
misses at the tree stage, and, as the plan requires, nothing downstream ran.

Cause
-----

- Upper levels. Held to M6 and M7, the trunk and the first two H levels are
  13 to 16 ps faster than on M4 to M7, as the layers' resistance predicts.
  But the net of ``clock_quadrant_0_1`` took 75 guide boxes on M6 and M7,
  against 9 on M4 to M6 where M4 to M7 was allowed, a detour by the west
  table stacks. Its columns and taps
  arrive 70 to 100 ps late. The detour has not been traced to its cause yet
  (M6 carries the east-west traffic across the macros, and the power straps
  take M7 tracks).
- Taps. Taps at the centre of their heads no longer sit at the H-tree's
  points, so the column nets differ in length (column arrivals spread by 7
  ps on the placement estimate, taps by 34 ps).
- Below the taps. The tap, the gate or group buffer with up to eight
  leaves, and the leaf take about 45 to 100 ps, going by the spans of the tap
  inputs and the group means on the placement estimate. Which groups take
  the most has not been read yet.

A variant that hung registers straight on gate copies (24 registers within
20 um, so no leaf level) made 998 heads on 85 taps, on the same 8 column
nets, and the latest group read 364.5 ps on the placement estimate. It was dropped.

Next
----

- Route the trunk and H-tree nets on M6 and M7 without the detour: find why
  the global route takes ``clock_quadrant_0_1`` round the stacks, and give
  the H-tree points positions with free M6 and M7 tracks.
- Put the taps back on the H-tree's points, on the free edge nearest each
  point, and cap the heads of a tap so that its net delay spread stays
  within the trim's 25 ps.
- Split the gates with more than four leaves, and weigh that against the
  extra taps.
- Then take the trim, the timing repair and the rest of the frozen flow,
  and the late-kit ECO, on the new tree.

Not run: the trim, the tree stage's timing repair, every later stage, the
own clock check on an extracted tree, and sign-off. Clock insertion and skew
stay in ``signoff/pending``.
