R02 Placement with the frame path's checksum sum in one cycle
=============================================================

Global and detailed placement with repair (``make place``, 8 threads, SS with
5% derates, 30 ps setup uncertainty, ideal clocks) on the RTL of commit 1c0aff2
at ``STASH_DEPTH`` 8 missed setup in the frame path only.

::

  group            wns_ps       tns_ps   failing endpoints
  clk             -110.81      -1191.3        20     29897
  u_parser                 -110.8  clk          u_parser/sum_hold[19]$_SDFF_PP0_/D
  u_rx                      -54.2  clk          u_rx/sum_hold[17]$_DFFE_PP_/D

The worst path starts at the parser's word index ``i0``, decodes the byte mask
for the word (about 440 ps, 15 levels), and only then enters the carry-save byte
summer ``u_parser/u_sum`` (another 590 ps, 18 levels). The ingress sum had the
same shape, with the beat count in front of its mask.

::

  0.0   45.0 ^ u_parser/i0[4]$_DFFE_PN_/QN (SDFHx4_ASAP7_75t_SL)
  ...
  437.0      v u_parser/_15627_/Y (OR2x2_ASAP7_75t_SL)
  458.3      v u_parser/u_sum/place6489/Y (BUFx6f_ASAP7_75t_SL)
  ...
  1051.1     v u_parser/sum_hold[19]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
  940.3        data required time

The fix (commit 5e644da) builds each byte mask one cycle ahead from the next
word index and registers it, so the summer starts from flops. Whether a word is
added is decided one cycle later from a registered kind, and the frame rate is
unchanged (24.7 cycles for an 11-beat ACK).

.. list-table::
   :header-rows: 1

   * - endpoint
     - before (ps)
     - after (ps)
   * - ``u_parser/sum_hold``, placed
     - -110.8
     - +1.8 (worst ``clk`` path of R03, now from ``u_parser/state``)
   * - ``u_rx/sum_hold``, placed
     - -54.2
     - not among the worst paths of R03

The unit-level estimates that guided the change (synthesis without wires) were
37 ps pessimistic for the parser and 21 ps optimistic for the ingress against
the placed figures, so they were used only to compare before and after.
