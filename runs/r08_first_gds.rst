R08 First routed GDS and the first whole sign-off run
=====================================================

The R07 tree (commit 836071c) was built by ``make final`` from synthesis,
8 threads, through global and detailed routing. The post-route repair stage
did not exist yet, so fill, the final views and the GDS were made from the
detailed route directly with the scripts of commit fbc533e. ``signoff run
signoff/dse.toml`` then ran on the result, and ``scripts/clock_check.tcl`` on
its extracted parasitics.

Routing
-------

Global routing needed 16 extra rounds and ended with no overflow (820,072
um). Detailed routing took 78 minutes and stopped at its iteration limit with
17 markers (703,908 um of wire):

::

  6 Rect Only  net:clk                 M5, M7
  6 Rect Only  net:clock_trunk_0_clk   M5
  3 Rect Only  net:net10198            M5
  1 Metal Spacing  inst:u_table/u_way0/g_slot\[1\].u_narrow/u_macro   M4
  1 Metal Spacing  inst:u_table/u_way1/g_slot\[1\].u_narrow/u_macro   M4

The 15 Rect Only markers are on the trunk nets, which carried a rule of double
width and double spacing. Where two wide wires join, the shape is not a
rectangle, and the router could not mend it in 60 rounds. The trunk rule now
doubles the spacing only. The two spacing markers lie at y = 102.72 um, where
each pair of narrow SRAMs is stacked without a gap, and a wire to a pin at the
join passes too close to the other macro. That needs a gap between the stacked
macros, which changes the floorplan and is left open.

Timing and clock
----------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - setup TNS
     - hold WNS
   * - after the tree and its repair
     - -25.5 ps
     - -97.4 ps
     - +9.3 ps
   * - global route, after repair
     - -37.7 ps
     - -188.0 ps
     - +6.3 ps
   * - extracted, no post-route repair
     - -91.4 ps
     - -3,367 ps
     - -3.7 ps

The worst path runs from ``u_parser/offset[0]`` through a BUFx3 with 38 loads
(164 ps) and two long wires (113 and 149 ps) to ``u_parser/end_offset[2]``.
The parser's window registers spread from x = 3 to 133 um, and the routed
wires of these nets came out much longer than the estimates. The capture
clock is also 47 ps earlier than the launch clock. ``signoff`` found 233 pins
over the 320 ps slew limit at SS, all in ``u_parser``, and one over its
capacitance limit. Slew, capacitance and setup were then given to a post-route
repair stage, which R09 tried and took out again.

``scripts/clock_check.tcl`` on the extracted wires:

::

  clock_check: clk slow, 9565 sinks, insertion 374.5 ps at u_parser/w1[96]$_DFF_P_/CLK, skew 94.3 ps to u_regs/g_counter[5].count[6]$_SDFF_PP0_/CLK
  clock_check: clk fast, 9565 sinks, insertion 277.5 ps at u_parser/w1[96]$_DFF_P_/CLK, skew 85.4 ps to u_regs/g_counter[5].count[6]$_SDFF_PP0_/CLK
  clock_check: clk clock-pin slew 33.0 ps at u_learner/slot_q[111]$_DFF_P_/CLK, limit none in the constraints

The extracted tree is 14 ps slower and 27 ps more skewed than the placement
estimate of R07. The estimate puts every clock wire on M5, while the routed
leaves reach the register pins on M2 and M3.

Sign-off
--------

The whole run (``--out build/so_c1``, 4 jobs) passed lock, size, design,
bench, coverage, antenna, placement, macros, grid, structure, crossings, lvs,
equiv, corners, parasitics, power and ir, each apart from its pending row,
which it rightly called stale. Electrical failed on the slews above. Slack
failed setup in ``func`` at SS (131 of 20,676 endpoints) and hold by up to
5.1 ps on one path from ``scan_in[2]`` to ``u_parser/w0[204]/SI`` in both
modes at every corner.
