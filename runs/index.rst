Runs
====

Each row is a run that decided something. Slack is at SS with 5% derates and
30 ps of setup uncertainty, with ideal clocks until a tree is built. Hold,
overflow and DRC are only measured once a tree or routing exists.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - before 1c0aff2, 1c0aff2
     - synthesis at STASH_DEPTH 8 and 4
     -
     -
     -
     -
     -
     - 17,892.8 and 17,373.1 with macros
     - :doc:`r01_first_synthesis`
   * - R02
     - 1c0aff2
     - detailed placement
     - -110.8
     - -1,191.3
     - not measured
     - not measured
     - not measured
     - 8,605.2
     - :doc:`r02_checksum_path`
   * - R03
     - 533af26
     - detailed placement
     - +1.8
     - 0
     - not measured
     - not measured
     - not measured
     - 8,116.8
     - :doc:`r03_placement`
   * - R04
     - 1c0aff2, e436c06
     - coverage and mutants
     -
     -
     -
     -
     -
     -
     - :doc:`r04_mutants`

   * - R05
     - 1da4fc8 and after
     - four-state reset check, scan shift on the R03 netlist
     -
     -
     -
     -
     -
     -
     - :doc:`r05_own_checks`

   * - R06
     - 1c0aff2 (R02 placement)
     - detailed route (20 violations left)
     - -199.9 at global route
     - -25,731 at global route
     - -0.7 at global route
     - 0
     - 20
     - not measured
     - :doc:`r06_backend_first_pass`

   * - R07
     - 836071c
     - clock tree (placement estimates)
     - -16.5 after the tree
     - -71.5 after the tree
     - +11.1 after the tree
     - not measured
     - not measured
     - not measured
     - :doc:`r07_clock_tree`

   * - R08
     - 836071c, fbc533e
     - GDS and a whole sign-off run, no post-route repair
     - -91.4
     - -3,367
     - -5.1
     - 0
     - 17
     - 19,135 with macros (59%)
     - :doc:`r08_first_gds`

   * - R09
     - a1d38ea to ab5d199
     - GDS and a whole sign-off run (the repaired variant, a6e716e, in the record)
     - -58.8
     - -2,421
     - +4.1
     - 0
     - 2
     - 19,194 with macros (59%)
     - :doc:`r09_repair`

   * - R10
     - 6c472f4, f661b51
     - placement on the fixed outline, parser region trials, clock gate copies, tree (placement estimates)
     - -1.4 at placement, -45.7 after the tree
     - -1.4 at placement
     - +3.7 after the tree
     - not measured
     - not measured
     - 8,600 (placed cells)
     - :doc:`r10_placement`

   * - R11
     - c10bef6, e88a538
     - GDS and a whole sign-off run, first pass and after the repair round
     - -95.3 first pass, -119.6 after the round
     - -866 first pass, -1,110 after the round
     - +5.5
     - 0
     - 0
     - 19,332 with macros (59%)
     - :doc:`r11_closing`

   * - R12
     - e88a538 (on the R11 database)
     - late-kit ECO: kit update, banned cells replaced, repair round, GDS and a whole sign-off run
     - -164.4
     - -5,632
     - -14.2
     - 0
     - 0
     - 1,174 changed instances (1.79%)
     - :doc:`r12_eco`

   * - R13
     - 9c25f81 (clean clone, ``make signoff``)
     - the closing run: GDS, the repair round and a whole sign-off run
     - -41.0
     - -268
     - +5.0
     - 0
     - 0
     - 19,326 with macros (59%)
     - :doc:`r13_closing`

   * - R14
     - 9c25f81 (on the R13 database)
     - late-kit ECO: banned cells replaced and repair round; the round refused its routed result
     - -146.7 (round's own extraction)
     - -4,514
     - -0.7
     - 0
     - 0
     - not measured (no database kept)
     - :doc:`r14_eco`

   * - R15
     - 9be68d8 and ba7b39d (from the global route, on R13's placement and tree)
     - closing run: setup repair at global route, useful skew, slew after the last route; GDS and a whole sign-off run
     - -17.9
     - -36
     - +2.8
     - 0
     - 0
     - 19,352 with macros (59%)
     - :doc:`r15_closing`

   * - R16
     - 7ee5c17 (on the R15 database)
     - late-kit ECO: banned cells replaced and repair round; kept and signed off (SIGNOFF OPEN)
     - -112.6
     - -3,996
     - -4.0
     - 0
     - 0
     - 19,369 with macros (59%)
     - :doc:`r16_eco`

   * - R17
     - 569da03 (the last-fixes stage on R15's repair round)
     - frozen build signed off: GDS and a whole sign-off run (SIGNOFF PASS)
     - +6.7
     - 0
     - +4.9
     - 0
     - 0
     - 19,352 with macros (59%)
     - :doc:`r17_fix`

   * - R18
     - 7ee5c17 to 065c385 (on the R17 database)
     - late-kit ECO on the signed-off frozen build: banned cells replaced, the last fixes with detoured nets routed again, the closing round; signed off (SIGNOFF OPEN)
     - -29.5
     - -107
     - +4.8
     - 0
     - 0
     - 19,382 with macros (59%)
     - :doc:`r18_eco`

   * - R19
     - 29cfbb3 to c9a54dd (on the R18 database)
     - second pass of the ECO's rounds, slew round, threshold swaps; signed off (SIGNOFF FAIL on rtl) and release runs of both builds
     - +0.5
     - 0
     - +5.0
     - 0
     - 0
     - 19,384 with macros (59%)
     - :doc:`r19_eco`

   * - R20
     - 9048c47 (clean checkout), 5f84b9c, ad00ab9
     - frozen build rebuilt by ``make signoff`` from a clean checkout; ECO sign-off again (SIGNOFF OPEN, two ``tool:`` rows) and its release run; parser register boxes through global route (trial)
     - +6.7 (frozen, clean)
     - 0
     - +4.9
     - 0
     - 0
     - as R17
     - :doc:`r20_clean_and_checks`

   * - R21
     - e84dc0d, 62cede0 (on R17's detailed route)
     - the repair engine with a held detailed route: frozen build rebuilt from the route (SIGNOFF PASS, release run PASS, no untouched wire changed), late-kit ECO rebuilt on it
     - +1.0 (frozen)
     - 0
     - +5.0
     - 0
     - 0
     - 19,352 with macros (59.3%)
     - :doc:`r21_held_route`

   * - R22
     - accc7b7, 8cf48ad, ebdb84d (on R21's final database)
     - late-kit ECO rebuilt on R21's frozen build: guides with no rip-up round, a mending round for an unreported short, a clock leaf swap; ECO sign-off OPEN on the banned-cell `tool:` row only (28 passed, rtl passes), frozen sign-off and release run unchanged
     - +5.0 (ECO)
     - 0
     - +5.1
     - 0
     - 0
     - 9,238.4 without macros
     - :doc:`r22_eco`

   * - R23
     - 36976a3 (clean checkout, both builds); 9235486, a565d2b (ECO on R21's final database)
     - both builds rebuilt from a clean checkout, byte for byte apart from time stamps; late-kit ECO with M2 blockages along the macro edges in its held route (no route that holds nothing, no untouched wire changed) and a mending round that finds its shorts; ECO sign-off OPEN on the banned-cell `tool:` row only (28 passed)
     - +6.8 (ECO)
     - 0
     - +5.1
     - 0
     - 0
     - 9,238.6 without macros
     - :doc:`r23_clean_and_edges`

   * - R24
     - 182793b (clean checkout, both builds); fb0bcba, 182793b (ECO scripts); trial on 9efa278 with ``flow/trials/parser_boxes/flow.patch``
     - both builds rebuilt from a clean checkout of the final ECO scripts, byte for byte apart from time stamps (``make signoff``: 26 passed, 2 failed, the own clock checks); release runs: frozen SIGNOFF PASS, ECO SIGNOFF FAIL on the banned-cell `tool:` row; parser register boxes through the whole flow (trial): span met at placement, setup -72.3 ps at SS and port skew 64.0 ps, sign-off FAIL
     - +6.8 (ECO); -72.3 (trial)
     - 0 (ECO); -566.9 (trial)
     - +5.1 (ECO); +5.0 (trial)
     - 0
     - 0 (ECO); not run (trial)
     - 9,238.6 without macros (ECO)
     - :doc:`r24_clean_final`

   * - R25
     - 004f33d (release 1.0, on R24's clean build of 182793b)
     - release 1.0: the banned-cell goal left to the own check; release runs of both builds SIGNOFF PASS (29 and 30 passed), the recorded ECO run SIGNOFF PASS (29 passed)
     - +1.0 (frozen); +6.8 (ECO)
     - 0
     - +5.0 (frozen); +5.1 (ECO)
     - 0
     - 0
     - 9,217.4 (frozen); 9,238.6 (ECO), without macros
     - :doc:`r25_release`

   * - R26
     - 0c3004d with ``flow/trials/clock_tree/flow.patch`` (trial, R24's placement)
     - clock tree from the register centre (H-tree with junction buffers, taps at their heads' centres), built and judged at the tree stage only: latest register group 350.8 ps at SS on the placement estimate and 386.3 to 416.4 ps on global routes against the 326 ps budget, so no later stage ran
     -
     -
     -
     -
     -
     -
     - :doc:`r26_tree_trial`

   * - R27
     - e5e46f3 with ``flow/trials/clock_tree/flow.patch`` (trial, R24's placement)
     - the same tree with stronger gates, heads of at most eight leaves within 30 um and the upper clock nets on M6 and M7, ten forms judged at the tree stage, the best (F) taken through the trim and the tree stage's repair: insertion 377.0 ps at SS on the placement estimate and 356.5 ps on a global route (366.1 and 329.2 ps less the estimates' offsets on R21) against 326 ps, skew 33.4 and 55.2 ps; the third design misses, so no later stage counts
     -
     -
     -
     -
     -
     -
     - :doc:`r27_tree_trial`

   * - R28
     - e3cd6c6 to 7b3a084
     - frozen build from the mended RTL: detailed route, repair round, last fixes; closing round refused
     - -23.6 (last fixes)
     - -89.0
     - -0.2
     - 0
     - 0
     -
     - :doc:`r28_fault_mends`

   * - R29
     - 77c42cb, 67eb64a (on R28's database to the last fixes)
     - frozen build: new closing round, threshold and leaf swaps, mending round; SIGNOFF PASS (28 passed); the ECO's first round stopped unconverged after four held attempts
     - +3.4 (frozen)
     - 0
     - +5.4 (frozen)
     - 0
     - 0
     - 9,284.2 (frozen), without macros
     - :doc:`r29_both_builds`

   * - R30
     - 87629fc, f1caaf8 (ECO on R29's frozen build)
     - late-kit ECO: first round converges with the nets over crowded new cells routed again (0 markers); the last fixes end on one M6 marker and the unheld route stops (DRT-1231); frozen SIGNOFF PASS again (28 passed)
     - -82.2 (ECO first round)
     - 46
     - -6.3 (ECO first round)
     - 1
     - 21 slew pins
     - not read
     - :doc:`r30_eco_first_round`

   * - R31
     - cb5fdcf, c385159 (ECO on R29's frozen build, from R30's first round)
     - late-kit ECO's last fixes: 6 or 12 held attempts end on one M6 marker; reopening the markers' neighbours ends on 10 to 16; the route that holds nothing starts again after DRT-1231 and was at 13 violations after 3 router rounds, not yet ended
     - not read
     -
     - not read
     -
     - 1 marker (held attempts)
     - not read
     - :doc:`r31_eco_last_fixes`

   * - R32
     - 61981ff (both builds from an empty folder on a new build machine)
     - frozen build to its last fixes (-56.5 ps at SS); the closing round judged -33.9 ps, read -55.1 ps routed with a worse total and refused its result; the global route differs from R28's, so the layout is new from there on
     - -56.5 (last fixes)
     - -751.0
     - +5.0 (FF)
     - 0
     - 0 markers
     - not read
     - :doc:`r32_new_machine`

Files: ``placed.png`` is the placed layout of R03, ``r27_tree.png`` the
clock tree of R27's trial tree stage (``make tree-picture``), ``units.png`` the placed
layout of R13 (kept by R15, R17 and R21) with each unit in a colour of its own
and a legend of the colours and cell counts (drawn by
``scripts/units_picture.py`` through ``make units-picture`` on the placed
database of R24's clean build),
``r20_parser_boxes.png`` the placed layout of R20's register-box trial in
the same colours, ``final.png`` the routed layout of R29's frozen build and
``eco_final.png`` that of R23's ECO build (power nets hidden; ``6_final.png``
of ``flow/final.tcl``, scaled to 1,000 pixels with ImageMagick's
``convert``), ``r09_worst_paths.txt``,
``r11_worst_paths.txt``, ``r13_worst_paths.txt``, ``r15_worst_paths.txt``,
``r17_worst_paths.txt``, ``r19_worst_paths.txt``, ``r21_worst_paths.txt``,
``r22_worst_paths.txt``, ``r23_worst_paths.txt`` and ``r29_worst_paths.txt`` the worst setup and hold
paths of those sign-off runs, ``r24_trial_worst_path.txt`` the worst setup
path of R24's parser-box trial, and ``signoff.csv`` the figures that ``signoff
run --record`` wrote (the ``dse`` rows in R29, the ``dse_eco`` rows in R23).
``r12_eco_changes.rst``, ``r16_eco_changes.rst``, ``r18_eco_changes.rst``,
``r19_eco_changes.rst``, ``r22_eco_changes.rst`` and ``r23_eco_changes.rst``
are the ECO change reports that ``scripts/eco_report.py`` wrote in those
runs.
