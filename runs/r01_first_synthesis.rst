R01 First synthesis and the stash depth
=======================================

The first synthesis of the full RTL sets ``STASH_DEPTH``, the sizing parameter of
the plan (accepted 4 to 16), to the value that brings the cell count nearest the
planned 50,000.

We ran ORFS synthesis with the flow's settings of ``flow/config.mk`` twice:
at depth 8 on the first complete RTL (the working tree shortly before commit
1c0aff2, whose parser and inserter changed a little after it), and at depth 4 on
the RTL of commit 1c0aff2 (4 threads). The counts are Yosys's totals over the
hierarchy, buffers and ties included.

.. list-table::
   :header-rows: 1

   * - ``STASH_DEPTH``
     - cells
     - chip area (um2, macros included)
   * - 8
     - 56,575
     - 17,892.8
   * - 4
     - 52,644
     - 17,373.1

Depth 4 is nearest, so commit d072952 sets it. The learner falls from about
12,100 to 8,550 cells. With depth 4 the usable learn depth is three entries and
one entry stays free for a kick victim.

The first run of the testbench at depth 4 failed in ``test=visibility``
("frame 121 (sequence ACK) neither left nor was dropped within 2000 cycles").
The trace showed the learner refusing the last three of ten new keys in one
bucket pair, which is correct: a full bucket pair and a four-entry stash hold
seven new keys. The replayed case had been sized for depth 8, and the replay
does not wait for a refusal. The case now fills the pair and the stash exactly,
and every run passes at depths 4, 8 and 16. The bench's late detection of a
refused frame is listed as a weakness in the README.

The same commit measured 53,230 cells in the flow's own synthesis at depth 4
(R03), with the later RTL changes of 5e644da.
