R06 First clock tree and global route
=====================================

The back end was first tried on a copy of the placed database of R02 (commit
1c0aff2, ``STASH_DEPTH`` 8, placed WNS -110.8 ps), 6 threads, so its figures
are for that older placement. Detailed routing ended its last pass with 20 violations; fill, final views,
GDS and the sign-off run did not run.

Clock tree
----------

The stock tree builder put the 73 clock gates on one tree and the 2,214
ungated registers on another, and did not balance them:

::

  [INFO CTS-0011]  Clock net "clk" for macros has 73 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 2214 sinks.
  261.8 setup skew
  199.8 .. 475.8 network latency (all corners)

``flow/cts.tcl`` now builds the planned tree itself: a trunk of BUFx16f with a
double-width, double-spacing rule from the southwest pin to a central tap, then
a fixed depth below it (gate or group buffer, mid buffer, leaf of 24 sinks
within 20 um), with each SRAM clock pin on a leaf of its own. Pads trim the
early groups to the 90th percentile of the group arrivals. Figures from
``scripts/clock_check.tcl`` with placement estimates:

.. list-table::
   :header-rows: 1

   * - measure
     - stock-like first cut
     - planned tree
     - limit
   * - insertion at SS
     - 410.9 ps
     - 411.3 ps
     - 350 ps
   * - skew at SS
     - 93.3 ps
     - 78.2 ps
     - 80 ps
   * - skew at FF
     - 83.7 ps
     - 65.2 ps
     - 80 ps
   * - worst clock-pin slew
     - 208.6 ps
     - 28.4 ps
     - none in the SDC

Insertion is 61 ps over the limit. The trunk takes 57 ps and the four levels
from the tap about 90 ps, and the late groups (``u_lookup``, ``u_table``,
``u_inserter``) sit 60 to 100 um from the tap. That is the next fix of the
tree, together with the placement of those units nearer the tap.

Global route
------------

The first global route spent over 25 minutes in FastRoute's extra rounds with
5,617 overflows, nearly all horizontal, in the column x = 100 to 110 um, where
the frame store F1 and the table stacks block M1 to M4 but for a 14 um gap.
With the adjustment of M6 at 0 and of M4 at 0.1 it routed with no overflow in
4 min 22 s (wire length 882,448 um).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - setup TNS
     - worst hold
   * - after the tree and its repair (placement estimates)
     - -138.6 ps
     - -14,916 ps
     - +9.9 ps
   * - global route
     - -189.2 ps
     - -21,890 ps
     - -70.2 ps
   * - repair_design and hold repair at a 10 ps margin
     - -199.9 ps
     - -25,731 ps
     - -0.7 ps

Setup was not repaired at global route. The placement under it still had the
R02 checksum paths at -110.8 ps, fixed in the RTL since (R03), so the next
pass starts from the R03 placement.

Detailed route
--------------

Detailed routing took about 55 minutes at 25 GB peak, with 762,015 um of
wire. The violation count fell over the passes as 24,242, 3,800, 2,633, 152,
40, 20 and 20, so 20 remain and would fail the routing check. Timing was not
extracted.

Open after this pass
--------------------

- Insertion is 61 ps over the limit, and nothing holds the trunk to M6 and M7.
- Setup is about -200 ps with global-route parasitics, and setup was repaired
  only in one short pass after the tree. About 9,000 hold buffers went in,
  mostly on scan inputs and SRAM inputs.
- Right after the tree, the worst setup endpoint was
  ``u_ring_node/req_wdata[23]/SE``. It is reached from ``scan_en``, whose
  delay counts from ``clk``, but the path ends in ``ring_clk`` under the
  crossing's ``set_max_delay -ignore_clock_latency``. The constraint on that
  path needs a second look.
- A channel through the column at x = 100 to 110 um would relieve M6 for the
  late-kit ECO.
