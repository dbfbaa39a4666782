R20 Clean-checkout rebuild, the ECO's RTL match, and register boxes for the parser
==================================================================================

R20 holds five pieces of work that change no signed-off database: the frozen
build rebuilt by ``make signoff`` from a clean checkout, the ECO build's
failing ``rtl`` check traced to sign-off's register pairing, the wire
comparisons of the ECO's later rounds, a third attempt at the parser's
register spans, and a detailed route that keeps every untouched wire.

Clean checkout
--------------

A fresh clone of 9048c47 ran ``make signoff`` as a new user would, with an
empty build folder and an empty home folder, at the flow's 8 threads. It
reached the GDS in 2 h 33 min: synthesis to placement 10 minutes, the tree 6,
the global route 25, the detailed route 48 (beside a sign-off run), the
repair round 33, the last fixes 29 and the final views and GDS 2. Its
placed, tree and final netlists are byte for byte those of R17's build, and
the GDS differs only in its time stamp. The frozen sign-off that ``make
signoff`` runs, and a release run beside it with its own ``--out``, both
pass with the recorded figures:

::

  SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... setup_slack_ns=0.006748 hold_slack_ns=0.0049 power_mw=94.235 ...

The project's own steps on the frozen build that followed gave the same
results as R17:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``clock-check``
     - fails: insertion 396.2 ps at SS, skew 96.8, 90.0 and 87.9 ps
   * - ``clock-check-fails``
     - fails on its 5 ps skew limit, as it must
   * - ``check-plan-final``
     - PLAN PASS
   * - ``round-wires``
     - fails: 799 untouched nets changed (32 clock)
   * - ``round-wires-same``
     - passes on one database against itself
   * - ``fix-wires``
     - fails: 26 untouched nets changed (13 clock)
   * - ``scan-shift-final``
     - all nine chains shift their pattern
   * - ``scan-shift-final-fails``
     - fails on chain 0 of the swapped copy, as it must
   * - ``xcheck``, ``xcheck-fails``
     - passes, and fails on a reset held 1 ns, as it must

The late-kit ECO started beside the frozen sign-off (``make eco-kit``) and
was stopped in its first round. Its stages took about four hours in R18 and
R19, so with the frozen build and the ECO's sign-off the whole run takes about
seven and a half hours. That exceeds one working session. ``make`` was stopped
again when ``eco-signoff-run`` began to rebuild the ECO. The ECO build's
figures and checks therefore come from R19's build and the runs below, and no
clean checkout has built the ECO whole.

The ECO's RTL match
-------------------

R19's sign-off failed ``rtl`` on the ECO netlist, where R18's had passed. The
check was run again on the same database (``--only rtl``, 4 threads, its own
``--out``) and gave the same verdict to the register:

::

  fail registers: 19 of 9649 registers' next states differ from the RTL: u_learner.entry_state[1],
    u_learner.entry_state[0][0], u_learner.entry_state[0][1], u_learner.entry_state[0][2], ...
  note: 19 registers of the RTL have no partner: u_parser.state[0], u_learner.entry_state[1][2],
    learn_rsp_refused, u_learner.op_binding[159], frame_walk_release[1] and 14 more
  note: 22 registers of the final netlist have no partner: u_learner._15280_, u_learner._15281_,
    u_learner.entry_state[1][0], u_learner.entry_state[1][1], u_learner.entry_state[1][2] and 17 more

The names left without a partner stand on both sides
(``u_learner.entry_state[1][0]`` is in both lists), and the registers behind
them are unchanged. In the two final netlists that sign-off writes
(``layout/final.v``), the three ``entry_state[1]`` flops have the same master,
clock, D, QN, SE and SI nets, and every flop of the unpaired groups has the
same master. The differing next states come from counterexamples in which
the unpaired registers are free. Sign-off itself proves the ECO netlist right.
Its ``equiv`` check proves all 9,686 registers' next states, clocks and
resets and all 422 outputs equal to the synthesised netlist. That netlist is
the one that the frozen build's ``equiv`` check proves equal to the frozen
netlist, and the frozen netlist passes ``rtl`` (R17, and the release run at
c9a54dd). The register pairing of ``rtl`` therefore fails on this netlist.
The row in ``signoff/pending`` is now a ``tool:`` row, narrowed to
``dse_eco:rtl:registers``.

``scripts/netlist_match.py`` stands in (``make eco-netlist-match``). It pairs
the flops, clock gates and macros of the frozen and ECO netlists by instance
name, first checking that both hold the same ones and the same ports. It then
proves every output and every input pin of those cells equal, with their
outputs as shared cut points, through ABC (``&fraig`` sweeping and
``iprove``, both required):

::

  NETLIST MATCH PASS: 431 outputs, 39236 register inputs (9686 flops, 164 clock gates), 1258 macro inputs proved equal

It took 67 s. ``make eco-netlist-match-fails`` turns one AND2 in a flop's D
cone (``u_aging/_0969_``) into an OR2 in a copy of the ECO netlist, and the
check fails on that point:

::

  NETLIST MATCH FAIL: 1 of 40925 points not proved equal, first: u_aging/time_base[9]$_SDFFE_PP0P_/D

The check is combinational. It says nothing about reset or initial state, or
about a retimed or re-encoded design, and the macros are black boxes. The
chain from the RTL to the ECO netlist therefore runs through the frozen
netlist's ``rtl`` pass.

The ECO build signed off again
------------------------------

``signoff run signoff/dse_eco.toml -j 4`` at 5f84b9c, from the project root
with ``build`` at R17's build (R19's ECO database):

::

  OPEN  rtl          5 of 6 items passed, 2090 s
  OPEN  goals        5 of 6 items passed, 0 s
          error banned_cells: this run measured no figure banned_cells; ...
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN dse_eco (not signed off): 28 passed; open: rtl, goals; not applicable: antenna, rebuilt, levels, faults

Every other check passes as in R19, and the recorded figures are within 2%.
The banned-cell goal was tried again with signoff 1.6d, and its figures list
still holds no ``banned_cells``. ``make eco-banned`` finds none on the ECO
database, as before.

The release run of the ECO build, ``signoff run signoff/dse_eco.toml -j 4
--release`` at ad00ab9 with its own ``--out``, fails on the same two items,
since a release run may leave nothing open:

::

  FAIL  rtl          5 of 6 items passed, 2306 s
  ERROR goals        5 of 6 items passed, 0 s
  SIGNOFF FAIL dse_eco (not signed off): 28 passed; failed: rtl, goals; not applicable: antenna, rebuilt, levels, faults

Wires of the ECO's later rounds
-------------------------------

``make eco-refix-wires``, ``eco-last-wires`` and ``eco-slew-wires`` compare
the routed wires of R19's second last fixes, last round and slew round with
the round before each. Nets that a round routed again, or whose detour it
cured, count as touched. All three fail:

.. list-table::
   :header-rows: 1

   * - round
     - touched nets changed
     - untouched nets changed (clock)
     - length change of the untouched (um)
   * - second last fixes (5_6_fix)
     - 31 of 38
     - 149 (9)
     - -9.7
   * - last round (5_7_close)
     - 14 of 16
     - 16 (4)
     - +0.6
   * - slew round (5_8_slew)
     - 5 of 8
     - 18 (4)
     - +0.7

Register boxes for the parser
-----------------------------

The parser's register groups span up to 142.2 um (``u_parser/w1``) against
the plan's 64 um. R10 held the whole parser in a region, which spread its
byte sum. This trial holds only the failing groups
(``flow/trials/parser_boxes``), in boxes sized from their flops at the flow's
0.60 density:

- ``w0``, ``w1`` and ``offset`` (524 flops, 15.9 x 21.6 um) in the channel
  between the frame stores, where the stores' read pins face each other. The
  window's loads centre at (94, 47) and (43, 23) um, and ``offset``, the only
  register in the next-offset loop, sat at (141, 51) um with its 3,406 loads
  centred at (59, 41) um.
- ``yiaddr``, ``r_data_32`` and ``lease`` by their loads, and ``ingress_16``
  beside ``head_sum`` and ``tail_16``, which read it.

Regions made before global placement (variant 1) threw the placer's timing
and routability passes early (overflow 0.85 at iteration 194). Cells were
inflated by 65%, and setup read -367 ps before repair on 580 endpoints. The
run was stopped. Variant 2 fixes the registers in their boxes through the
flow's own global placement and releases them into regions of the same boxes
for the scan stitch, repair and legalization. With ``ingress_16`` by its
drivers at the west edge, ``head_sum`` was pulled across to 164.2 um.
Variant 3 moves that box next to ``head_sum``.

.. list-table::
   :header-rows: 1

   * - figure (placed, 3 threads)
     - flow as built
     - variant 2
     - variant 3
   * - ``w0`` / ``w1`` span (um)
     - 140.5 / 142.2
     - 19.2 / 19.4
     - within 52.8
   * - ``ingress_16``, ``r_data_32``, ``lease``, ``yiaddr`` (um)
     - 128.0, 105.1, 80.5, 74.7
     - 1.9, 4.0, 4.0, 4.3
     - within 52.8
   * - ``make check-parser-span``
     - 6 failures, widest 142.2 um
     - 2 failures (``head_sum`` 164.2, ``header_16`` 74.7 um)
     - PLAN PASS, widest 52.8 um (``u_parser/state``)
   * - widest gate group (um)
     - 59.9
     - 59.6
     - 59.6
   * - setup before the placement repair (WNS, endpoints)
     - -140.4 ps, 104
     - -115.2 ps, 47
     - -108.2 ps, 46
   * - placement report at SS, ideal clocks (WNS, TNS, endpoints)
     - -152.4, -2,353.0 ps, 31
     - -108.6, -1,178.9 ps, 23
     - -96.0, -699.1 ps, 14
   * - worst parser endpoint at placement
     - +49.3 ps (``offset``)
     - +51.8 ps
     - +51.8 ps (``has_lease``)
   * - legalized HPWL (um)
     - 577,709
     - 600,600
     - 582,868

The flow's placement at 3 threads (the control) is byte for byte the signed-off
``3_3_place.odb`` built at 8, so the differences come from the boxes. The
committed scripts reproduce variant 3 byte for byte
(``flow/trials/parser_boxes/run.sh build/dse TRIAL boxes``). The worst
placement paths of variant 3, like the flow's, are clock-gate enables of
``u_learner``, which the tree's own timing replaces. Variant 3 was then taken
through the flow's own tree and global-route stages in the trial folder at 4
threads (``flow/trials/parser_boxes/route.sh``), against the signed-off build's stages at 8:

.. list-table::
   :header-rows: 1

   * - figure
     - flow as built (R13 tree, R15 global route)
     - variant 3
   * - tree with placement estimates, insertion and skew at SS (``clock_check.tcl``)
     - 407.9 ps, 71.5 ps
     - 391.9 ps (at a table SRAM's clock pin), 75.9 ps
   * - global route: overflow, wirelength
     - 0, 833,464 um
     - 0, 855,230 um
   * - end of the global-route stage at SS: WNS, TNS
     - -70.5 ps, -1,642.3 ps
     - -89.0 ps, -1,158.1 ps
   * - slew misses at the end of the stage
     - 9
     - 0
   * - hold buffers of the stage's last hold repair
     - 13 (worst -21.1 ps at ``u_lookup/read_addr[253]``)
     - 182 (worst -49.9 ps at the table SRAMs' ``wd_in``)

The boxes meet the span and leave less total negative slack, but the worst
slack at global route is 18.5 ps lower, and the tree now reaches the table
SRAMs last, which costs hold buffers at their write data. Neither variant has
been routed or signed off, and the boxes are not in the flow. Taking them in
changes the frozen build from placement on, and the late-kit ECO with it.

Holding the untouched wires
---------------------------

The repair rounds' detailed route also changes wires of nets that they did
not touch (26 in the frozen build's last fixes, 13 of them clock nets). The
trial in ``flow/trials/held_route`` routes the last fixes of R17 again from
the stage's own edited database (``reports/5_4_fix_edited.odb``, after the
edits and the incremental global route):

- ``hold_nets.py`` makes every routed signal net special, with its wire
  rebuilt as special boxes and vias, and removes its wire, guides and
  tracks. It also clears the stored pin access points. It lists the 24 nets
  left without wires, the stage's own list.
- ``route_held.tcl`` runs the stage's ``detailed_route`` at 6 threads. The
  router sees the held nets as obstacles and routes only the 24.
- ``splice_nets.py`` copies the 24 routed wires into a copy of the edited
  database, and ``finish_spliced.tcl`` runs the stage's antenna check,
  fillers, placement check and supply connection.

Two faults came up on the way. The router stopped with DRT-0218 while the
held nets kept their guides. With the guides cleared, it routed and then
crashed (signal 11 in ``dbITerm::setAccessPoint``) until the stored access
points were cleared as well.

::

  route: 0 markers
  wire_diff: 20 kept nets changed their wires: 20 of the 24 touched nets, 0 untouched (0 clock)
  wire_diff: PASS only touched nets changed their wires
  length: .../build/dse/5_4_fix.odb: 24 nets, 146.614 um, 183 vias
  length: .../5_4_fix_trial.odb: 24 nets, 148.377 um, 197 vias

The route took 2 min 52 s and 5.1 GB, against 19 min 24 s and 24.8 GB for
the stage's own, and a second run of the committed scripts gave the same
figures. The four touched nets that do not count as kept are the ones the
stage added. The antenna check finds no violation. The router's checker,
run on five boxes around the touched nets (``check_boxes.tcl``), gives the
same 57 markers on the trial's database, on the signed-off ``5_4_fix.odb``
and on ``5_3_fill.odb``, none of them on a touched net. A check of the whole
die was stopped at 26.6 GB. The trial's database was neither extracted nor
timed, so its slack was not compared with the stage's. The method is not in
``flow/eco_round.tcl``, whose change would rebuild the signed-off stages.

