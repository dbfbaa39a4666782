R03 Placement of the full design at STASH_DEPTH 4
=================================================

This is the run behind the README's placement figures. ``make ci`` ran on a
fresh clone of commit 533af26 (8 threads): synthesis, floorplan with the outline
fixed at 228.096 x 142.56 um, pins, macros, taps, grid, scan swap, global
placement, stitching of the chains, and detailed placement with
``repair_design`` and ``repair_timing``, timed at SS with 5% derates, 30 ps of
setup uncertainty and ideal clocks. The whole CI target took 15 minutes.

::

  CHECK PASS constraints, endpoints, macros and supplies
  PASS  placement    2 of 2 items passed, 5 s
  PASS  constrained  19 of 19 items passed, 43 s
  PASS  exceptions   3 of 3 items passed, 43 s
  PASS  sdc          23 of 23 items passed, 43 s
  PLAN PASS
  ci: 5 passed, 0 failed

.. list-table:: Setup slack by group
   :header-rows: 1

   * - group
     - WNS (ps)
     - worst endpoint
   * - ``clk``
     - +1.8
     - ``u_parser/sum_hold[13]`` from ``u_parser/state[4]``
   * - ``to_ring``
     - +4.8
     - ``scan_en`` into ``u_ring_node`` (flow reading only)
   * - ``resets``
     - +109.1
     -
   * - ``s_axis`` in and out
     - +136.4 and +403.0
     -
   * - ``m_axis`` in and out
     - +139.8 and +314.0
     -
   * - ``sg_`` in and out
     - +335.7 and +182.4
     -
   * - SRAM read and write
     - +198.8 and +242.2
     -
   * - ``ring_clk``, ring ports
     - above +2,000
     -

TNS is 0 in every group. The next worst ``clk`` endpoints are
``u_parser/sum_hold[19]`` (+2.2 ps) and ``u_rx/sum_hold[19]`` (+4.7 ps), the
same checksum sums as in R02. They meet the placement target (no worse than
-50 ps) with ideal clocks only, and the tree and the wires will take them
negative, so they are the first work of the back end.

.. list-table:: Size
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 53,230
   * - placed instances
     - 60,322 (5,151 taps, 1,827 top-level port and repair buffers)
   * - flops
     - 9,686, all SDFH, in 8 ``clk`` chains of about 1,194 and one ``ring_clk``
       chain of 131
   * - cell area
     - 8,116.8 um2
   * - macro area
     - 10,134.6 um2
   * - utilization
     - 52.6% at the start, 56.1% after placement
   * - SLVT share
     - 21% of cells at synthesis, 16% after placement (flow's report)

The ``to_ring`` path from ``scan_en`` exists only because the flow leaves the
test controls free so that shift paths get hold repair. Sign-off holds
``scan_en`` by case analysis in both modes.
