R05 Four-state reset check and scan shift
=========================================

Two of the project's own checks were run for the first time: ``make xcheck``
(Icarus, the RTL with the macros starting at X and every other input defined)
and ``make scan-shift`` (the placed netlist of R03, shift mode at 100 MHz, a
pseudo-random sequence of 2,456 bits into each chain).

The four-state check failed on commit 1da4fc8:

::

  xcheck: m_axis_tlast unknown in 960 of 960 cycles

``m_axis_tlast`` sat in the payload register of ``dse_tx``, which has no
reset, so it stayed unknown from reset until the first frame. The flag is now
reset with ``m_axis_tvalid``. After the fix:

::

  xcheck: core reset alone, ready 260 cycles after the release
  xcheck: PASS, 960 clk cycles checked after the first release

With resets of one cycle (``make xcheck-fails``) it fails as it must:

::

  xcheck: sg_rsp_hit unknown in 4 of 718 cycles
  xcheck: ring_out_valid unknown in 3 of 718 cycles
  xcheck: FAIL, 11 unknown values in 718 cycles, 0 other failures

The scan shift passed on the placed netlist: 9,686 scan flops on nine chains
of 1,196, 1,195, six of 1,194, and 131, with ``0 wrong, 0 unknown`` on every
chain (161 s). With the scan inputs of two flops of chain 0 swapped in a copy
(``make scan-shift-fails``) it reports ``chain 0, 1196 flops, 1260 bits checked,
637 wrong``. The shift is simulated without delays, apart from 20 ps on each
flop output so that flops behind clock gates do not race. Capture mode and the
final netlist are not covered yet.
