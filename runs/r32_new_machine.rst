R32: the frozen build from an empty folder on a new build machine
=================================================================

Commit 61981ff on main; ``make eco-kit`` at 8 threads from an empty build
folder, since the build folder that held R29's frozen build and R30's and
R31's ECO stages was not on this machine. The machine reports Debian 13.6,
OpenROAD 26Q2, Yosys 0.69 and ``signoff`` 1.6d. The tool versions of the
machine that ran R28 to R31 were not recorded.

Stages against R28
------------------

Every stage key below is the same as in R28 and R29, whose databases R29
signed off.

.. list-table::
   :header-rows: 1

   * - stage
     - R32 (this machine)
     - R28
   * - synthesis
     - 54,190 cells, 4 min
     - 54,190 cells
   * - placement
     - 12 min
     - 9 min
   * - tree
     - 9 min; setup at SS -0.5 ps
     - 6 min; setup at SS -0.5 ps
   * - global route and its repair
     - 50 min (7 min 47 s of it the router); overflow cleared after 14
       extra rounds; setup at SS -137.6 ps before the repair, -135.9 ps
       after
     - 25 min; overflow cleared after 19 extra rounds; -114.8 ps after the
       repair
   * - detailed route
     - 119 min; 0 violations, 736,396 um of wire
     - 51 min; 0 violations, 734,031 um of wire
   * - repair round (``5_3_fill``)
     - 48 min; before: setup at SS -124.7 ps (89 endpoints), hold at FF
       -0.7 ps; 17 cells added, 279 resized (271 threshold swaps), 146 nets
       routed again, 44, 12 and 0 markers over three held attempts; after:
       setup at SS -56.5 ps (35 endpoints), hold at FF +3.3 ps, no slew pin
       over
     - 156 nets laid with 0 markers in two attempts; setup at SS -45.9 ps,
       hold at FF -3.5 ps
   * - last fixes (``5_4_fix``)
     - 16 min; 28 cells added, 1 removed, 60 nets routed again, 3 and 0
       markers over two held attempts; setup at SS -56.5 ps (32
       endpoints), hold at FF +5.0 ps
     - 30 cells added, 1 removed, 66 nets routed again, 0 markers; setup at
       SS -23.6 ps (9 endpoints), hold at FF -0.2 ps
   * - closing round (``5_4_close``)
     - 49 min; 3 buffers on long wires, 206 cells resized (131 threshold
       swaps), 15,161 cells on nets over 50 um left unsized; judged at
       -33.9 ps of setup at SS (15 endpoints); 4, 1 and 0 markers over three
       held attempts; read -55.1 ps routed (28 endpoints, total -870.2
       against -751.0 ps before), hold at FF +5.1 ps; refused (``eco: worse
       than before: slow setup total``), so ``make`` stopped
     - (R29) -3.9 ps routed, hold at FF +5.4 ps, kept

The local CI run below shared the machine with the end of placement, the
tree stage and the first 16 minutes of the global route stage; every later
stage ran alone but for the second global route below.

Does the stage repeat on one machine?
-------------------------------------

The global route stage (``flow/route.tcl``) was run a second time on this
run's tree database, in a folder of its own at 8 threads, beside the
detailed route. It cleared the overflow after 14 extra rounds and read
-137.6 ps of setup at SS before its repair, as the first run did; it was
stopped there. So the stage repeats on one machine at a fixed thread count,
but the two machines gave two different global routes from the same tree
database figures. The cause was not read.

The worst setup path at SS after the last fixes
------------------------------------------------

Read by hand with ``report_checks`` on the stage's database and its own
extraction (``5_4_fix_after.spef``, ``flow/setup.tcl``). The failing
endpoints are the parser's block sum and offset registers, as in R28 and
R29: ``u_parser/sum_hold[19]`` -56.5 ps, ``sum_hold[18]`` -53.3,
``sum_hold[14]`` -52.4, ``sum_hold[16]`` -46.8, ``offset[10]`` -45.7 and 10
more to ``sum_hold[12]`` -27.7 among the 15 worst. On the worst path
(``u_parser/emit_buffer`` to ``sum_hold[19]``):

- the capture clock arrives at 262.7 ps and the launch clock at 325.4 ps,
  62.7 ps later, less 23.4 ps of reconvergence pessimism;
- two wires take 69.0 ps (out of ``u_parser/place9603``, 23.5 fF, into
  ``rebuffer19817``) and 72.0 ps (out of ``place6829``, 23.4 fF, into
  ``place6828``); R29's worst path spent 105.4 ps in the wire of
  ``u_parser/net9603`` into a rebuffer and 114.9 ps in a wire into the
  block sum.

The closing round's refused result
----------------------------------

Read by hand in the same way on the round's refused database
(``5_4_close_refused.odb``) and its own extraction: the worst endpoints are
unchanged (``sum_hold[19]`` -55.1 ps, ``sum_hold[18]`` -51.9,
``offset[10]`` -49.3, ``ia_end[10]`` -45.1), and the worst path still spends
68.9 ps from ``place9603`` through ``rebuffer19817`` and 72.6 ps from
``place6829`` through ``place6828``. The round's log lists the wires over
40 ps that it found on paths below its margin: it split three
(``u_parser/net9546``, ``u_parser/net7110``, ``net5581``) and passed over
``u_parser/net9512`` (41 loads), ``u_parser/net9510`` (46) and
``u_parser/net9547`` (11) for their fanout. The two wires of the worst
path are not among the pins it listed; why was not read.

What follows
------------

- R29's signed-off frozen database is not what ``make`` builds on this
  machine. The frozen build made here ends its last fixes 32.9 ps further
  from zero than R28's and its closing round is refused, so it needs
  closing work of its own before a sign-off run, and the late-kit ECO has
  to be laid out on it after that. R30's and R31's findings (the first
  round's crowded nets, the last fixes' M6 marker beside ``g_buffer[1]``)
  belong to R29's database.
- The detailed route took 2.3 times as long as in R28, and the repair
  round ended its second held attempt 35 minutes in. At these rates the two
  builds from an empty folder take longer than a working session.

Not run
-------

The frozen build's later stages (threshold swaps, clock leaf swaps, mending
round, final), its sign-off run and own steps, and the whole late-kit ECO
did not run, since ``make`` stopped at the refused closing round. Why this
closing round lost 21.2 ps between its estimate and its route, and why it
did not split the worst path's two long wires, was not read.

Local CI on a fresh clone of 61981ff with an empty ``HOME``, beside the
placement, the tree stage and the global route: ``ci: 10 passed, 0
failed`` in 29 min 29 s.
