R24 Both builds from a clean checkout of the final ECO scripts, and the parser boxes through routing
====================================================================================================

R24 holds three pieces of work. Two small changes to the ECO's own files
(fb0bcba, 182793b). A fresh clone of 182793b that ran ``make signoff`` as a
new user would, rebuilding both builds from nothing, with release runs of
both levels. And a trial, outside the flow, that takes R20's register boxes
for the parser through the flow's own routing and repair stages.

Two changes to the ECO's files
------------------------------

- ``flow/eco_drive.tcl`` (fb0bcba). A round whose edits leave every net
  routed now leaves the held route out and sends its edited database
  straight to the finish, with a marker count of 0. Before, the mending round
  on a database without a short stopped with DRT-0626 (the router's guide
  loading) on an empty net list. Run on R22's final ECO database, which has
  no short, outside the flow at 4 threads: ``round: no short``, ``eco: no net
  to route, the held route is left out``, ``0 nets rerouted, 0 markers``,
  setup +5.0 ps at SS and hold +5.1 ps at FF before and after, ``eco: no
  figure worse than before``, 4 min 28 s.
- ``flow/eco_guides.tcl`` (182793b). Its log line counted only guide boxes
  without a via layer, of which there are none, and so printed ``0 um of
  guide boxes`` in every round of R22 and R23. It now counts every guide box
  less its width of one global cell, so a via guide adds nothing. On R23's
  mending round's two nets it prints 25 um.

Neither change alters a routed result where a round has a net to route: the
clean checkout below rebuilt R23's ECO byte for byte.

Clean checkout of 182793b
-------------------------

A fresh clone of 182793b ran ``make signoff`` with an empty build folder and
``HOME`` pointed at an empty folder (the rest of the environment kept), on
the flow's 8 threads, beside the trial below. It ended after 3 h 36 min:

- the frozen build reached its GDS in 1 h 30 min (placement 7 min, tree 5,
  global route 18, detailed route 37, repair round 15, last fixes 5,
  threshold swaps 2, final views and GDS 2);
- the ECO reached its GDS 1 h 28 min later (first round 28 min with held
  attempts of 56, 3 and 0 markers, last fixes 17, closing round 9, second
  last fixes 7, last round 8, slew round 8, threshold swaps 2, mending round
  4, clock leaf swaps 2), beside the frozen build's sign-off;
- the ECO's sign-off and every own step took the last 38 minutes.

Against the builds they repeat:

- frozen build: ``6_final.v`` and ``6_final.def`` are R21's byte for byte;
- ECO build: ``6_final.v`` and ``6_final.def`` are R23's byte for byte, its
  SPEF differs only in its ``*DATE`` line, and its GDS only in the time
  stamps of its library and structure records (both GDS compared with those
  records zeroed, by an MD5 of the records outside the flow);
- the mending round found R23's short again
  (``round: 2 nets of the shorts routed globally again without their
  wires``) and routed it in one attempt with no marker; the rounds' log
  lines of held attempts and slack equal R23's line for line, only their
  times differ.

``make signoff`` printed:

::

  SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... power_mw=94.239 period_ns=1 setup_slack_ns=0.000963 hold_slack_ns=0.005024 ...
  SIGNOFF OPEN dse_eco (not signed off): 29 passed; open: goals; not applicable: antenna,
    rebuilt, levels, faults
  figures: ... power_mw=94.671 period_ns=1 setup_slack_ns=0.00685 hold_slack_ns=0.005072 ...
  signoff: clock-check failed
  signoff: eco-clock-check failed
  signoff: 26 passed, 2 failed

The two failed steps are the own clock checks of both builds, which stay in
``signoff/pending`` (``clock_tree``). ``eco-round-wires``, which failed in
R22 and in R23's clean checkout of 36976a3, now passes: the first round
changes no wire of a net that no edit touched. The ECO's only open item is
the banned-cell goal, the ``tool:`` row: signoff 1.6d still lists no
``banned_cells`` figure, and ``make eco-banned`` stands in (none on the ECO
build; ``make eco-banned-fails`` fails on the frozen build, as it must).
ECO figures: 689 cells added, 263 removed, 419 resized (2.04% of 67,162),
2,021 nets rerouted.

Release runs
------------

After ``make signoff`` had ended, both levels were run with ``--release``
in the same clone, side by side, each with its own ``--out`` (``signoff run
signoff/dse.toml --release -j 3 --out ...`` and the same for
``signoff/dse_eco.toml``), 30 minutes each, beside the trial below:

::

  SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  ERROR goals        5 of 6 items passed, 0 s
          error banned_cells: this run measured no figure banned_cells; ...
  SIGNOFF FAIL dse_eco (not signed off): 29 passed; failed: goals; not applicable: antenna,
    rebuilt, levels, faults

The frozen build is signed off by sign-off's bars. The ECO build's release
run fails on the banned-cell goal alone, which a release run may not leave
open and which signoff 1.6d cannot measure (its figures list holds no
``banned_cells``); every other check of the ECO build passes. Release 1.0 is
therefore not reached, and the own clock targets are missed on both builds
(``signoff/pending``).

Register boxes for the parser, through routing
----------------------------------------------

R20 held the parser's widest register groups in boxes through placement
(``flow/trials/parser_boxes``) and took them to global route, where they met
the plan's 64 um span but read 18.5 ps lower worst slack. R24 takes the same
boxes through every stage of the frozen flow, to see whether the routed and
repaired block closes with them. The flow's global placement stage was
changed in a clone of 9efa278 (branch ``trial-boxes``, the change kept as
``flow/trials/parser_boxes/flow.patch``): ``preplace.tcl`` sets the boxed
registers ahead of global placement and ``hold.tcl`` releases them into
regions of the same boxes after it. Synthesis to the scan stage were copied
from R21's build, whose keys match, and ``make final`` ran everything after
them on the flow's 8 threads, except the detailed route. Two detailed routes
at 8 threads beside the clean checkout's were killed by the kernel for
memory (25 GB each; the trial had the higher OOM score on purpose), and the
third ran at 4 threads through an ``OPENROAD`` override of make's command
line, which keeps the stage's key at 8 threads, once the clean run's own
route had ended: 1 h 24 min, 0 violations, 23.7 GB at its peak.

.. list-table::
   :header-rows: 1

   * - figure
     - R21 (frozen build as signed off)
     - boxes (R24 trial)
   * - ``check_plan.py --parser-span`` at placement
     - fails, widest 142.2 um (``u_parser/w1``)
     - PLAN PASS, widest parser group 52.8 um (``u_parser/state``), widest
       gate group 59.6 um
   * - global route at SS: WNS, TNS, slew misses
     - -70.5, -1,642.3 ps, 9
     - -89.0, -1,158.1 ps, 0
   * - extracted after the detailed route, at SS: WNS, TNS, endpoints
     - -140.5, -4,121.1 ps, 102
     - -93.3, -1,740.1 ps, 78
   * - hold at FF after the detailed route
     - +3.0 ps
     - -12.0 ps on 13 endpoints
   * - repair round: edits, routed setup at SS
     - 27 added, 253 resized; -27.1 ps on 6 endpoints (2 held attempts)
     - 67 added, 341 resized (340 threshold swaps); -77.1 ps, TNS -621.2 ps
       on 12 endpoints (4 held attempts: 6, 1, 2 and 0 markers), hold +5.0 ps
       at FF
   * - last fixes
     - -2.4 ps
     - 2 buffers added, -77.1 ps
   * - threshold swaps (the flow's last stage)
     - +1.0 ps (1 cell)
     - -72.3 ps (13 cells to SLVT, then nothing left to swap)
   * - own clock check on the extracted final database, SS
     - 399.4 ps insertion, 97.4 ps skew
     - 442.5 ps insertion (at a table SRAM's clock pin), 150.0 ps skew
       (earliest sink ``u_parser/lease_addr[31]``)

Sign-off's timing groups on the trial's final database (``signoff run
signoff/dse.toml --only timing -j 6`` with its own ``--out``, in the trial's
clone; the other groups were not run):

::

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.072317 ns (at least 0), u_parser/emit_buffer$_SDFFE_PP0P_/QN
            to u_parser/sum_hold[19]$_DFF_P_/D; 12 of 20750 endpoints miss, by 0.5669 ns in all
  FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.063951 ns (at most 0.05), u_lookup/lookup_key[18]$_DFF_P_/CLK
            at 0.3625, mean 0.2985; 83 of 1126 port registers over
          (TT 0.056798 ns, FF 0.053488 ns)
  SIGNOFF FAIL dse (not signed off): 6 passed; failed: slack, clocks

The worst setup path is in ``r24_trial_worst_path.txt``. Hold passes (+5.0 ps at FF). The port registers, which R21 holds within
38.4 ps of the mean arrival, spread to 64.0 ps at SS.

The boxes leave less negative slack after the detailed route than the flow
as built (-93.3 against -140.5 ps), but the worst endpoint,
``u_parser/sum_hold[19]``, stays at -77.3 ps after the repair round's
threshold swaps, where R21's worst path closed to +1.4 ps on its estimate.
The round's threshold swaps and sizing reach no further on it, and the
flow's later stages add 5 ps. The tree reaches the table SRAMs last, as
R20's placement estimate had shown (391.9 ps there), and once routed its
skew grows to 150 ps, from the table SRAM down to the earliest sink,
``u_parser/lease_addr[31]``, a register outside the boxes. The boxes therefore meet the span at placement but do not give a
block that signs off: the third attempt at the span, after R10's region
(650 ps of setup lost) and R20's boxes judged at global route, misses on
setup and on the clock tree. The span stays in ``signoff/pending``. A
fourth attempt would have to box ``sum_hold`` and its summer with the
window, and balance the tree's branch to the boxes, both unwritten.
