R25 Release 1.0
===============

Release 1.0 is commit 004f33d. It changes no RTL, constraint or flow stage
from R24's clean checkout of 182793b, whose build folder served here with
every stage key unchanged (each key was recomputed from the checkout and
compared before any run). The one change is in the ECO build's sign-off
configuration: the ``banned_cells`` goal is gone, since sign-off measures no
such figure, and the project's own check judges the banned cells instead
(``make eco-banned``, a step of ``make signoff``). Its ``tool:`` row left
``signoff/pending`` with it.

Runs
----

All three ran from the project root at 004f33d, side by side, each sign-off
with its own output folder:

::

  make eco-signoff-run SIGNOFF_ARGS=--record SIGNOFF_JOBS=5
  signoff run signoff/dse.toml --release -j 5 --out <scratch>/rel/frozen
  signoff run signoff/dse_eco.toml --release -j 5 --out <scratch>/rel/eco

Verdicts:

::

  SIGNOFF PASS dse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first is the recorded ECO run. It wrote the same 19 figures to
``runs/signoff.csv`` as R23's, so the file is unchanged. The three runs
took about 25 minutes each, side by side. The ECO's release run passes its ``record`` check, which
compares the figures with ``runs/signoff.csv``.

The own banned-cell steps, on the same build folder:

::

  make eco-banned        banned_cells: 0 banned instances of 0 masters, PASS
  make eco-banned-fails  banned_cells: 263 banned instances of 15 masters, FAIL (as it must)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, release runs)
     - frozen ``dse``
     - ECO ``dse_eco``
   * - setup at SS, TT, FF (``func``, ps)
     - +1.0, +123.7, +171.5
     - +6.8, +110.3, +158.4
   * - hold at SS, TT, FF (``func``, ps)
     - +23.2, +12.2, +5.0
     - +19.4, +9.8, +5.1
   * - setup at SS (``shift``, ps)
     - +110.1
     - +138.5
   * - port registers from the mean arrival of ``clk`` at SS (ps)
     - 38.4
     - 38.5
   * - clock-pin slew at TT (ps, limit 60)
     - 28.2
     - 30.0
   * - static IR drop, VDD (%, limit 2)
     - 1.91 (13.4 mV)
     - 1.95 (13.6 mV)
   * - power on the workload run (mW)
     - 94.2
     - 94.7
   * - cell area (um2, without macros)
     - 9,217.4
     - 9,238.6
   * - changed instances (``eco_changed_percent``, limit 10)
     -
     - 2.04

Worst setup paths at SS: ``u_parser/offset[0]`` to
``u_parser/record_step[12]`` (frozen) and ``u_parser/offset[1]`` to
``u_parser/offset[10]`` (ECO). Worst hold at FF: ``u_parser/slot_1[5]`` to
``u_learner/request_q[38]`` (frozen) and ``u_table/u_way0/key_stage3[16]``
to ``u_table/u_way0/compare_key[16]`` (ECO).

Not signed off
--------------

The specification's clock insertion and skew limits are not measured by
sign-off, and the project's own check, not rerun here since no database
changed, reads them missed on both builds in R24: 399.4 ps and 97.4 ps at
SS (frozen), 422.7 ps and 102.5 ps (ECO), against 350 and 80. The plan's
parser register span (142.2 um against 64) is missed too. Both stay in
``signoff/pending``, and release 1.0 is not signed off against them.
