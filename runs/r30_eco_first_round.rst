R30: the late-kit ECO's first round on R29's frozen build
=========================================================

Commits 87629fc, f1caaf8 and e05ff74 on main; ``make eco-kit`` at 8 threads.

First round (``5_3_fill``)
--------------------------

- A first run with 24 router rounds an attempt and no other change read 81
  markers after 10 rounds, 73 of them between a routed net and a held one,
  most in the channel between the frame store SRAM ``g_buffer[1]`` and the
  table SRAMs around the replacements of three ``OA33x2`` cells of
  ``u_parser``; it was at 67 after 14 rounds. A second trial beside it
  (guides with 3 rip-up rounds, 7 threads) read 63 after 11. The kernel's
  out-of-memory killer then stopped the first run's router (25.5 GB), and
  the trial was stopped: two first-round routes do not fit side by side.
- With the nets over crowded new cells routed again (``scripts/crowded_nets.py``,
  25 of 655 new cells, 594 nets) and 12 router rounds an attempt: 2,388 nets
  routed, 82, 8, 4, 4 and 0 markers over five attempts, 62 minutes, no
  route that holds nothing.
- Figures (the round's own log): before -28.1 ps setup at SS, +4.3 ps hold
  at FF; after -82.2 ps at SS (46 endpoints, 21 slew pins) and -6.3 ps hold
  at FF (1 endpoint, 18 slew pins). 655 cells added, 273 removed, 1,964 nets
  rerouted. Of the crowded nets, 3 grew by more than 20 um
  (``u_parser/w0[176]`` 99.7 to 139.1 um); their total fell from 25,592 to
  24,809 um.

Last fixes (``5_4_fix``)
------------------------

- 13 detoured nets among the first round's routed nets (6 before the
  crowded nets were counted), 73 cells added, 379 resized.
- Held route: 15, 2, 2, 1, 1 and 1 markers over six attempts (46 minutes).
  The last is an M6 short between ``u_parser/_02166_`` and
  ``u_parser/_07679_`` at (79.2 to 80.1, 43.8) um, beside the frame store
  SRAM ``g_buffer[1]``. Its cause was not read.
- The route that holds nothing then stopped with DRT-1231 on
  ``u_ring_node/state[0]$_DFF_P_/SI``, a pin the round had not touched, and
  the stage failed. Later rounds, the ECO's sign-off, views and picture were
  not run.

Frozen build
------------

``make signoff-run SIGNOFF_ARGS=--record`` at 87629fc: **SIGNOFF PASS dse:
28 passed**, setup +3.4 ps at SS, hold +5.4 ps at FF, 94.1 mW, the figures
of R29. The own steps run one by one at 87629fc: ``clock-check`` fails as
pending; ``clock-check-fails``, ``check-plan-final``, ``round-wires``,
``round-wires-same``, ``fix-wires``, ``close-wires``, ``scan-shift-final``,
``scan-shift-final-fails``, ``xcheck`` and ``xcheck-fails`` pass.

Local CI on a fresh clone of e05ff74 with an empty ``HOME``: ``ci: 10
passed, 0 failed`` in 950 s.
