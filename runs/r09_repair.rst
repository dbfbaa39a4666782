R09 Split gates, a post-route repair that failed, and the whole sign-off run
===========================================================================

R08 left three faults to mend: Rect Only and width markers on the
double-width trunk, slews and setup in ``u_parser`` that only the routed wires
showed, and an extracted skew of 94.3 ps. This pass was built by ``make final``
from commits a1d38ea to a6e716e on the R03 placement, 8 threads, and the
sign-off run of the README is on the same route without the repair (commit
ab5d199).

Changes
-------

- The trunk rule doubles the spacing only. The detailed route of this pass
  ended with the two markers at the joins of the stacked narrow SRAMs and
  nothing else.
- Clock gates whose registers spread wider than 110 um are copied, one copy a
  region (69 gates become 95). ``signoff`` equiv, structure and crossings were
  run on a database with a copied gate before the change and passed.
- ``flow/repair.tcl`` (a6e716e) extracted the routed block, padded the early
  clock groups, repaired slew, capacitance, setup and hold, and routed again.
  It was taken out again (ab5d199), for the reasons below.

Clock tree
----------

The copies did not pay. With placement estimates the slowest sink moved from
360.3 to 355.8 ps, but the extracted tree without pads was slower than R08's:

::

  clock_check: clk slow, 9565 sinks, insertion 381.0 ps at u_parser/w1[5]$_DFF_P_/CLK, skew 104.1 ps to u_regs/g_remote_shadow[0].word[0]$_DFF_P_/CLK
  clock_check: clk typical, 9565 sinks, insertion 318.1 ps at u_parser/w1[5]$_DFF_P_/CLK, skew 98.9 ps to u_regs/g_remote_shadow[0].word[0]$_DFF_P_/CLK
  clock_check: clk fast, 9565 sinks, insertion 287.5 ps at u_parser/w1[5]$_DFF_P_/CLK, skew 98.7 ps to u_regs/g_counter[6].count[23]$_SDFF_PP0_/CLK

The trunk lost its double width, and the latest sinks are still the window
registers of ``u_parser``, whose gate spans 2 to 128 um. The estimate of the
tree uses M5 for every clock wire and misses the leaves' M2 and M3 wires, so
it is 15 to 25 ps optimistic, and the tree must be built with that margin.

Post-route repair
-----------------

The first repair round did not route: on the routed database the detailed
router laid every net again from its guides while the old wires stayed, and
its first round counted 2,454,456 markers before it was stopped. The stage
now destroys every signal wire and routes the whole block again from the
renewed guides.

The second round added 104 pads to early clock groups, and its setup repair
took the worst path from -58.8 to -16.2 ps with the old wires' parasitics, but
the new route changed every wire, and the result was worse on every count:

.. list-table::
   :header-rows: 1

   * - measure
     - route without repair (kept)
     - after the repair and the new route
   * - setup WNS at SS, ``func``
     - -58.8 ps (76 endpoints)
     - -79.5 ps (54 endpoints)
   * - hold WNS at FF
     - +4.1 ps
     - -59.2 ps (150 endpoints, scan inputs in ``u_parser``)
   * - pins over the slew limit at SS
     - 239
     - 190
   * - router markers
     - 2
     - 2

The pads delayed whole groups by up to 60 ps, and the hold repair that went
with them was timed on wires that the new route then replaced. A repair of
this kind needs the router to keep every unchanged wire, which this router
did not do on a routed database. So the flow fills the first route again, and
the remaining misses go to the next pass: the tree and the ``u_parser``
placement first, then a repair at global route with a margin for the
estimate's error.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit ab5d199 ran
``signoff run signoff/dse.toml -j 8 --record`` on the route without the repair,
then the project's own checks. The run's own lines for the checks that
failed:

::

  FAIL  electrical   3 of 13 items passed
        fail slew/func/SS: 239 pins over; worst u_parser/_21813_/A 0.8349 ns (at most 0.32)
        fail capacitance/func/TT: 1 pins over; worst u_parser/_14814_/Y 23.06 fF (at most 23.04)
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.058761 ns (at least 0), u_parser/offset[0]$_SDFFE_PP0P_/QN to u_parser/end_offset[2]$_DFFE_PP_/D; 76 of 20702 endpoints miss, by 2.421 ns in all
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.06846 ns (at most 0.05), u_parser/w1[7]$_DFF_P_/CLK at 0.3515, mean 0.2831; 1 of 1128 port registers over
  OPEN  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 2 ... at 106.196 102.744 um, ... at 126.220 102.744 um

Hold passes in both modes at SS, TT and FF (worst +4.1 ps at FF). Every other
check passed: lock, design, bench, coverage, mutants (the same three survivors
as R04), gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, power (93.7 mW), ir, drc, lvs, corners, parasitics, sdc, constrained and
exceptions. Electrical and clocks were judged before their rows were added to
``signoff/pending``; ``--only electrical,clocks,slack,routing`` with the rows
in place reports them open. The worst paths are in ``r09_worst_paths.txt``.

The project's own steps of ``make signoff`` then gave:

::

  clock_check: clk slow, 9565 sinks, insertion 381.0 ps at u_parser/w1[5]$_DFF_P_/CLK, skew 104.1 ps to u_regs/g_remote_shadow[0].word[0]$_DFF_P_/CLK
  clock_check: clk typical, 9565 sinks, insertion 318.1 ps at u_parser/w1[5]$_DFF_P_/CLK, skew 98.9 ps to u_regs/g_remote_shadow[0].word[0]$_DFF_P_/CLK
  clock_check: clk fast, 9565 sinks, insertion 287.5 ps at u_parser/w1[5]$_DFF_P_/CLK, skew 98.7 ps to u_regs/g_counter[6].count[23]$_SDFF_PP0_/CLK
  plan: core 228.10 x 142.56 um, start utilization 52.6%, 64520 cells with 16.9% SLVT, 10 macros, 9686 scan flops, 0 failures
  scan_shift: PASS, 9 chains shift their pattern through
  signoff: 6 passed, 2 failed

The clock check's bad case (a 5 ps skew limit), the scan shift's bad case on
the final netlist and the four-state check's bad case failed as they must. The
clock check fails on insertion at SS and on skew at every corner.
