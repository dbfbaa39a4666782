R13 The closing run from a clean checkout
=========================================

Commit 9c25f81 was cloned into an empty folder and built by ``make signoff
SIGNOFF_ARGS=--record`` with an empty HOME and the Makefile's 8 threads, as a
new user would run it. The run started at 13:44 and built the frozen block
from synthesis to GDS in 1 h 49 min.

What changed since R11
----------------------

- **RTL**, ``u_parser``: the option 82 block has a byte summer of its own
  (``u_block_sum``), and the choice between the two sums is made in front of
  ``sum_hold``. R11's worst path ran from ``etype_seen`` through the block
  select, 288 mux selects spread over the summer's inputs, into the whole
  tree (-119.6 ps). Registers and latency are unchanged. Lock, design, bench,
  coverage and mutants passed on the change before the run (the same two
  survivors, now drawn as 5 and 98). Synthesis: 53,860 cells, 16,970.5 um2
  with the macros; each summer is 1,232 cells.
- **Floorplan**: the table row moves 1.566 um (29 sites) west, which leaves
  0.626 um between each narrow SRAM's edges and its two outer M5 strap pairs.
  The pdn stage counts the straps over every SRAM (two or more of each net)
  and stops otherwise; ``make check-straps-fails`` moves one narrow SRAM under
  a single pair and must fail.
- **Placement**: tie cells are split by load before the placement repair
  (232 tie cells), and setup is repaired with 50 ps of margin (placement
  repair ended at +50.1 ps with 376 resizes and 20 buffers). Repair after the
  tree has 20 ps of margin.
- **Repair round**: setup by threshold swaps alone, in the frozen round and in
  the late-kit ECO.

The first try of this run (commit 2b1f0d8) stopped at placement with EST-0104,
since the tie split left the placement parasitics stale; 9c25f81 estimates them
again after the split.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - R11
     - R13
   * - placement (plan check)
     - start utilization, widest gate group, widest parser group
     - 52.0%, 59.5 um, 143.4 um
     - 52.3%, 59.9 um, 142.2 um (``u_parser/w1``)
   * - tree, before and after its repair (placement estimates)
     - worst setup
     - -279.5, then -45.7 ps
     - -215.3, then -28.9 ps
   * - global route, before and after its repair
     - worst setup, hold
     - -125.8 ps after repair
     - -184.2, then -100.1 ps; hold -4.7 ps
   * - detailed route
     - markers, time
     - 0 after 56 min
     - 0 after 36 min 50 s
   * - repair round
     - setup at SS, slew pins (extracted, before and after)
     - -95.3 to -119.6 ps, 152 to 63
     - -108.4 to -41.0 ps, 211 to 80

The repair round:

::

  eco: before slow   setup  -108.4 ps tns  -2135.2 ps   67 ends  hold    22.4 ps  slew  211  cap   0
  eco: edited slow   setup   -43.8 ps tns    -43.8 ps    1 ends  hold    22.4 ps  slew   69  cap   0
  eco: after  slow   setup   -41.0 ps tns   -268.3 ps   14 ends  hold    21.9 ps  slew   80  cap   0
  eco: after  fast   setup   173.9 ps tns      0.0 ps    0 ends  hold     5.0 ps  slew   84  cap   0
  eco: 315 cells added, 200 resized (181 threshold swaps kept their wires), 0 moved, 232 removed, 466 nets rerouted, 0 markers
  eco: no figure worse than before, 36:26 in all

- With threshold swaps alone the round's estimate (-43.8 ps) and the routed
  result (-41.0 ps) agree within 3 ps, where R11's size-ups were judged at +20
  ps and came out at -119.6 ps. No figure ended worse than before the round.
- The 232 removed and 232 of the added cells are the tie cells: the round's
  own tie split removed the ones that placement had already split and put new
  ones down, which cost 232 rerouted nets for nothing. The round's tie split
  is now redundant.
- ``scripts/wire_diff.py`` (``make round-wires``), written after this run and
  run on its databases, compares the wires before and after the round: 976 nets
  that the round did not touch changed their wires, 34 of them clock nets with
  the whole trunk, and 867 changed their length (+147 um in all). The round
  therefore still fails its bar of rerouting only the nets it touched. The
  detailed router's repair passes move neighbouring wires, and nothing in the
  flow holds them.

The frozen build's sign-off
---------------------------

``make signoff`` runs the frozen sign-off beside the ECO's build. In this run
both makes checked the same stage keys at once, one ``mv`` of a temporary key
file failed, and the frozen sign-off did not start (``signoff: signoff-run
failed``). ``scripts/stage_key`` now gives each check a file of its own
(5d6e74c). The frozen sign-off was then started by hand in the same clone with
the Makefile's command (``signoff run signoff/dse.toml -j 6 --record``), while
the ECO built:

::

  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row dse:ir: remove the row
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 80 pins over; worst u_learner/_09601_/A2 0.5604 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.040961 ns (at least 0), u_parser/offset[0]$_SDFFE_PP0P_/QN to
            u_parser/record_step[12]$_DFF_P_/D; 14 of 20769 endpoints miss, by 0.2683 ns in all
  SIGNOFF FAIL dse (not signed off): 24 passed; failed: ir; open: slack, electrical

- **IR drop passes**: 1.90% on VSS and 1.90% on VDD (13.3 mV), against 2.05%
  in R11, and the worst point is no longer at an SRAM. The run failed on
  ``ir`` only because the pending row for it was still there; the row is
  removed.
- **Clocks pass**, and so do routing, DRC, LVS, equivalence, the rtl check,
  gate-level simulation, crossings and every other check but slack and
  electrical.
- **Setup** at SS: -41.0 ps on 14 endpoints, from -119.6 ps (R11). The byte
  sum is no longer among them. The worst path is the parser's next-offset
  loop, ``offset[0]`` to ``record_step[12]``, launched at 333 ps through the
  free group ``clock_group_5`` and captured at 276 ps behind the gate copy
  ``u_parser/u_record_gate/u_icg_2``: 57 ps of skew between a free and a
  gated branch, without which the path would pass. The 14 endpoints are six
  ``record_step`` and two ``offset`` registers of ``u_parser``, five
  ``stash_addr_q`` registers of ``u_lookup`` and ``stash_addr_hit_q`` of
  ``u_learner``. Hold into the ``record_step`` registers has 52 ps or more at
  FF, so a later capture clock there would be affordable.
- **Slew**: 80 pins over 320 ps at SS, from 211 before the round. They sit on
  long nets between ``u_table``, ``u_learner``, ``u_lookup`` and
  ``u_inserter`` that are driven by x1 to x3 cells and whose routed wires
  detour: ``slot_binding[586]`` spans 84 um and is routed over 254 um,
  ``net7147`` spans 103 um and is routed over 225 um. The detour is already in
  the global route: the guides of ``slot_binding[586]`` add up to 282 um.
  From its load in channel ch0 they run south to y = 61 um, over W0S1 on M5,
  north on M3 through the 4 um gap beside the way 0 stack to the core's north
  edge, east along it on M6 and M4, and south down channel ch1 to the driver,
  since the east-west traffic across the table row has only M6 over the
  macros. ``flow/route.tcl`` repairs slew before its two incremental global
  routes and not after them, so nets that those routes lengthened keep their
  small drivers. A repair after the last incremental route is the next step;
  it was not run here.
- Power on the workload run: 94.2 mW.

The project's own checks in the same ``make signoff``
-----------------------------------------------------

- ``check-plan-final``: PLAN PASS, 67,050 cells with 18.2% SLVT, start
  utilization 52.3%, 9,686 scan flops.
- ``scan-shift-final``: all nine chains shift their pattern through the final
  netlist; the swapped copy fails, as it must.
- ``clock-check``: fails with four items, insertion 396.1 ps at SS against 350
  and skew 97.4, 90.3 and 88.1 ps at SS, TT and FF against 80, on the
  extracted final database. R11 read 365.4 ps and 69.4 ps. The latest sink is
  ``u_lookup/stash_addr_q[27]``. Run by hand on the earlier databases, the same
  check read 407.9 ps and 71.5 ps on the tree with its placement estimate
  (``4_cts.odb``), and 397.6 ps and 98.7 ps on the routed database before the
  repair round with the round's own extraction, so the round did not cause the
  miss: the tree was already over its insertion limit when it was built, and
  its skew grew by 27 ps from the estimate to the routed wires.
- ``make views`` for the frozen build, run in the same clone afterwards
  (``make views-one``, 2 threads): every view check passes; 68,553 SPEF nets,
  882 LEF pins, ``clk`` clock-to-output 584.9, 456.3 and 387.1 ps at SS, TT
  and FF, and the clock tree from the pin 262.3 to 368.3 ps at SS.
- ``make check-parser-span`` (outside ``make signoff``) on the placed
  database: fails, ``u_parser/w1`` spans 142.2 um and ``u_parser/w0`` 140.5 um
  against 64.

Sign-off after the pending list was brought up to date
-------------------------------------------------------

From the project root at d979dcb's pending list, with ``build`` pointing at the
closing clone's build folder and the figures of ``runs/signoff.csv`` recorded
by the closing run, two more runs were made on the same databases (3 jobs
each, each with an output folder of its own):

::

  signoff run signoff/dse.toml
  SIGNOFF OPEN dse (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/dse.toml --release
  SIGNOFF FAIL dse (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The lock comparison ran here (the clone has no copy of the specification's
lock beside it, so there it was not applicable) and passes. A first release
run, made before the recorded figures were copied into the project, also
failed ``record`` on the old R11 figures (setup -119.6 ps and 3,744 excepted
endpoints against -41.0 ps and 3,752).

Slew repair after the last incremental route (tried to global route only)
--------------------------------------------------------------------------

Read again with its own parasitics, R13's global-route database holds 120
slew misses, ``u_learner/_09616_/A2`` at 789 ps among them, although the stage
had repaired slew with a 20% margin: the repair came before the two
incremental routes that lengthened those nets. ``flow/route.tcl`` now repairs
slew once more after them, then hold on the new buffers, each with an
incremental route. Run on a copy of R13's tree database at 4 threads (so not
comparable bit for bit with the 8-thread stage), the stage ends with:

::

  route: 120 slew misses after the incremental routes
  route: 6 slew misses at the end of the stage
  worst slack max -69.2
  worst slack min 10.0

against -100.1 ps of setup and -4.7 ps of hold at the end of R13's own stage.
The change was made after R13 and was not run through detailed routing, so
its effect on the routed block is not known; ``make signoff`` at the current
commit runs it.
