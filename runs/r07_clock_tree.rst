R07 Shorter clock branches
==========================

The tree of R06 was built again on the R03 placement (``make cts``, 8
threads) before any change, and its slowest sinks were traced with
``report_checks -format full_clock_expanded`` at SS with placement estimates.
Figures in this record are from placement estimates, with clock wires on M5.

::

  clock_trunk_1/Y (BUFx16f)                      33.3
  clock_trunk_2/Y (BUFx16f)          2.5 fF      58.6   (124 um of wire ahead of it)
  clkbuf_0_clock_trunk_2_clk/Y      19.1 fF      24.2   (tree builder's root, beside trunk_2)
  ...
  u_learner/g_entry[1].u_entry_gate/u_icg/GCLK  54.8 fF  slew 98.6  62.0
  u_learner/g_entry[1].u_entry_gate/u_icg_mid_6/Y        16.1 fF     93.4
  u_learner/g_entry[1].u_entry_gate/u_icg_leaf_26/Y                  24.5

Two things cost the most. The third trunk buffer stood beside the tree
builder's own root at the tap, so it only added a stage. Below each clock
gate, the mid buffers stood at the centres of their leaves, so an ICG drove
up to seven long wires (55 fF) with a 99 ps edge, and the mid buffer after it
took 93 ps.

The fix in ``flow/cts.tcl``: the trunk keeps two buffers and the tree
builder's root ends it at the tap; the mid buffers become BUFx16f, take up to
eight leaves each, and stand halfway between the centre of all the gate's
leaves (where the gate goes) and the centre of their own. A first try with the
mid buffers right beside the gate moved the cost to the mid-to-leaf wires (102
ps at a far leaf), so halfway was kept. A third try raised
``-sink_buffer_max_cap_derate`` to 0.02 to take one level out of the tree
builder's H-tree; its stop criterion stayed at 15 sinks a buffer and nothing
changed.

.. list-table::
   :header-rows: 1

   * - tree
     - slowest sink at SS
     - setup WNS after the tree's repair
     - setup TNS
     - hold WNS
   * - R06 tree
     - 399.0 ps
     - -113.8 ps
     - -13,581.9 ps
     - +11.8 ps
   * - mids beside the gate
     - 372.5 ps
     - -20.7 ps
     - -108.8 ps
     - +1.1 ps
   * - mids halfway (kept)
     - 360.7 ps
     - -16.5 ps
     - -71.5 ps
     - +11.1 ps

``scripts/clock_check.tcl`` on the kept tree, with placement estimates: 360.7
ps of insertion at SS against 350 (skew 67.2 ps), 255.6 ps at FF (skew 54.9
ps), clock-pin slew 26.4 ps. The slowest groups are those of ``u_learner``,
whose registers spread widest. Insertion stays 11 ps over the limit with
estimates; the extracted figure is in the runs table.

The worst setup endpoint right after the R06 tree was
``u_ring_node/req_wdata[7]/SE`` at -313.9 ps. ``scan_en`` counts from ``clk``
with 550 ps of input delay, and its paths into ``ring_clk`` registers fell
under the crossing's bound of one core period. In the flow's own mode they now
get the same four periods as their ``clk`` paths, since the tester holds the
pin through the shift; sign-off's modes hold it by case analysis, as before.
