R31: the late-kit ECO's last fixes on R29's frozen build
========================================================

Commits cb5fdcf and c385159 on main; ``make eco-kit`` at 8 threads from the
first round's database of R30 (``5_3_fill``, whose key did not change). Each
try below is the last fixes (``5_4_fix``) with the same edits: 72 cells
added, 382 resized (369 threshold swaps that keep their wires), 191 nets to
route; before them -82.2 ps setup at SS and -6.3 ps hold at FF, after the
edits -82.4 ps and -7.1 ps on the placement estimate of the changed nets.

Held attempts
-------------

.. list-table::
   :header-rows: 1

   * - try
     - rule for reopening the markers' neighbours
     - markers after each attempt
     - end
   * - R30
     - same nets as the attempt before (6 attempts)
     - 15, 2, 2, 1, 1, 1
     - unheld route stopped, DRT-1231
   * - 1 (cb5fdcf)
     - same, 12 attempts
     - 15, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1 (55 min)
     - stopped by hand in the unheld route
   * - 2
     - any net named by an earlier attempt's markers
     - 15, 2 (then 49 nets reopened), 2, 2 (then 57), 15, 16 (then 237)
     - stopped by hand
   * - 3
     - a net named again and no fewer markers than the attempt before
     - 15, 2, 2 (then 45 nets reopened), 10 (then 138)
     - stopped by hand
   * - 4 (c385159)
     - same nets as the attempt before (6 attempts); the unheld route starts again after DRT-1231
     - 15, 2, 2, 1, 1, 1 (46 min), as R30
     - unheld route: DRT-1231 on the scan input of ``u_ring_node/state[0]``,
       its net ``u_ring_node/_150_`` reopened, route started again: 81, 14
       and 13 violations after its first three router rounds, still running
       when this record was written

- In tries R30 and 1 the last attempt's single marker is an M6 short of
  ``u_parser/_07679_`` with a held net (``_02166_`` and ``_07396_``), at x
  79.2 to 80.1 um and y 43.3 to 43.9 um, against the top left corner of the
  frame store SRAM ``g_buffer[1]`` (x 79.41, top 48.96 um). The held net in
  the marker differs from one attempt to the next (``net8193``,
  ``net8109``, ``_02166_``, ``w0[192]``, then ``_07396_`` and ``_07677_`` in
  turn), so the rule that reopens neighbours only when an attempt repeats
  the one before never fired.
- In tries 2 and 3 every marker after the reopening lay in x 79 to 81 um and
  y 43 to 55 um: M6 shorts, M4 spacing to the macro and M3 to M5 shorts, in
  the channel between the frame store and the table SRAMs that R30 found
  close to full. Reopening more nets there gave the router more to place in
  the same tracks.
- The edits of the last fixes in that box (x 76 to 82 um, y 42 to 56 um) are
  threshold swaps of 8 cells and one added buffer (``u_parser/wire20812``);
  the marker comes from the route, not from a placement change there. This
  was read from the databases before and after the edits with an ad hoc
  script that is not kept.

Not run
-------

The later rounds, the ECO's sign-off, own steps, views and picture have not
run. The route that holds nothing may change wires of nets that no round
touched, which ``make eco-fix-wires`` will show.

Local CI on a fresh clone of c385159 with an empty ``HOME``, beside the
ECO's route: ``ci: 10 passed, 0 failed`` in 21 min 5 s.
