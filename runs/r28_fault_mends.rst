R28 Two RTL faults mended, the ECO's clock estimate, and the frozen build laid out again
========================================================================================

Two faults of the RTL lost data or stopped the engine on legal input, and one
flow setting applied the late-kit update to signal wires only. All three
change the frozen build, so R28 mends them and lays out the frozen build
again from RTL with ``make signoff`` (8 threads, empty build folder).

The faults
----------

- **One-beat frame behind another** (``rtl/dse_rx.sv``). A first beat
  stalled only on ``full`` of its target buffer, and ``full`` is set two
  cycles after the commit, once the length and sum records are written. The
  target flips at the commit, so a frame of one beat right behind another
  flipped it back onto the buffer whose record was still on its way, and the
  next frame was written over it. Each buffer now has a ``taken`` flag, set
  at its commit and cleared with ``full``, and the first beat stalls on it.
- **Renewals that fill the stash** (``rtl/dse_learner.sv``). A renewal that
  met a retiring entry, or one freed after its compare, returned it to
  pending outside the victim reserve. With every entry pending, an insertion
  found no free entry for its victim and no retiring one to wait for, and
  the waiting learn blocked the frame path for good. A renewal now updates
  only pending and parked entries. Any other key is in the table, so its
  learn reads the buckets and is written there in place. Plan rules 1 and 5
  and the protocol model's account (*Differences from the RTL*, F6) state
  the rule as built.
- **Clock wire estimate of the ECO** (``flow/setup.tcl``). The clock wire
  capacitance was a fixed 0.172 fF/um, which overwrote the 1.12 scaling that
  the kit update gives the kit's clock figure. It is now 1.19 times the
  clock figure of the kit that is loaded: 0.172 fF/um on the installed kit,
  as before, and 0.1926 fF/um on the updated one (both read by hand from
  the same lines of Tcl on the two ``setRC.tcl`` files; a file without a
  clock line stops the session).

Tests
-----

The bench has two new tests, written from the fault descriptions against the
unmended RTL. Sign-off allows twelve bench runs, so each runs after a core
reset inside an existing run.

- ``short_frames`` (in the ``backpressure`` run): the 57, 14 to 32 and 88
  byte case, first and third frames of one to five beats around a one-beat
  frame, runs of nine, each under four ``m_axis_tready`` patterns, then
  random sizes and gaps.
- ``stash_renewal`` (in the ``table_full`` run): the learn and renewal
  sequence on one bucket pair (``tests/cases/stash_renewal.txt``), again
  with a lookup every cycle, then 40 mixed rounds of learns, renewals and
  removes on one pair, each frame resolved within 3,000 cycles and the
  stash at rest with entries in use equal to parked.

On the unmended RTL (``signoff run --only design,bench``)::

  fail run/test=table_full: BENCH FAIL table_full: watchdog after 400001 cycles, after: cycle 236386
    MISMATCH stash not at rest 3000 cycles after the last frame: 4 entries in use, 0 parked
  fail run/test=backpressure: BENCH FAIL backpressure: 20 mismatches, after: cycle 11029
    MISMATCH expected frame 154 (57 bytes, 57 bytes) ...

On the mended RTL, ``signoff run --only lock,design,bench,coverage,mutants``
passed: bench 16 of 16 (86 s), coverage 3 of 3, mutants 2 of 2. 48 of the 50
drawn mutants were caught (96.0%), two were set aside by sign-off's rule,
and two survive:

- 24, ``~entry_removed[i]`` stuck at 1 in ``entry_live``, lets a removed
  entry answer a lookup as a hit and match a remove. A removed entry is
  released six cycles after the invalidating write, before any lookup
  accepted after the remove is resolved can compare the stash, and before a
  second remove of the key reaches its stash compare, so the mutant changes
  only answers that the interface leaves free. This is by reasoning on the
  learner's stage timing, not proved. Before the mend a learn right behind
  the remove took the renewal path and caught it.
- 98, the kick count of a newly allocated entry, as before.

Weaknesses of the tests: no test reaches a renewal of an entry freed in the
cycle after its compare (a probe counted none), so a mend of the retiring
case alone passes them too; the mixed rounds are random and caught the fault
on 8 of 8 seeds; the refusal check allows a refusal whenever the stash holds
at least three keys beyond their bucket pairs, without checking the key's
own buckets.

Layout of the frozen build
--------------------------

``make signoff SIGNOFF_ARGS=--record`` at e3cd6c6, from an empty build
folder:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 54,190 cells
   * - placement, tree
     - 9 min, 6 min; setup at SS -0.5 ps after the tree stage
   * - global route
     - 25 min; overflow cleared after 19 extra rounds; setup at SS -114.8 ps
       after its repair
   * - detailed route
     - 51 min; 0 violations, 734,031 um of wire, 0 antenna violations
   * - repair round (engine's own drive)
     - refused: setup at SS -74.5 to -250.2 ps, 32 slew pins over, hold at
       FF +3.9 to -0.5 ps, 1 marker

The round's edits read -37.8 ps, but its regroute, with 50 rip-up rounds,
sent ``net7117`` from 160.6 to 301.9 um and the scan-enable net of
``u_parser/w0`` (``net19816``) from 142.5 to 204.4 um, and its last marker
sat on M3 at the top edge of SRAM ``g_buffer[1]``. The worst path::

  place7117/Y (BUFx12f_ASAP7_75t_SL)          51.8 fF   30.7 ps
  u_parser/u_block_sum/_1537_/Y (AND2x4)                291.9 ps
  u_parser/sum_hold[19]$_DFF_P_/D   slack -250.2 ps (VIOLATED)

These are the two faults that the ECO's own driver (``flow/eco_drive.tcl``)
was written for: guides with no rip-up round and an M2 blockage along the
macro edges. The frozen repair round and last fixes now run through it with
the ECO's settings (026421f). On the same route the round laid its 156 nets
with 0 markers in two attempts, setup at SS -45.9 ps and no slew pin over,
but hold at FF -3.5 ps on 5 endpoints, which its own check refused. The
round now keeps such a result, as every ECO round does, for the last fixes
to repair (925bce6). The stage's database was taken from the refused copy
that the same run wrote, since the rerun gives the same file at a fixed
thread count, and ``make`` went on from the last fixes.

After the last fixes (``5_4_fix``, through ``eco_drive.tcl``)::

  eco: after  slow   setup   -23.6 ps tns    -89.0 ps    9 ends  hold    18.0 ps
  eco: after  fast   setup   195.9 ps tns      0.0 ps    0 ends  hold    -0.2 ps
  eco: 30 cells added, 0 resized, 1 removed, 66 nets rerouted, 0 markers

The threshold swaps undid their only pass, since its 24 swaps left hold at FF
below zero. A closing round by sizing, as in the ECO (``flow/eco_close.tcl``,
margins 10 and 5 ps, 7b3a084), was added ahead of the swaps. It was refused::

  eco: after  slow   setup   -61.6 ps tns   -747.7 ps   32 ends  hold    18.9 ps
  eco: after  fast   setup   195.9 ps tns      0.0 ps    0 ends  hold     5.4 ps
  eco: 8 cells added, 40 resized (27 threshold swaps kept their wires), 77 nets rerouted, 0 markers
  Error: eco_round.tcl, 629 eco: worse than before: slow setup slack, slow setup total, slow setup endpoints

Not done
--------

- The frozen build at main has no final database, so no sign-off run, own
  clock check, view or picture was made for it. ``make signoff`` stops at
  ``5_4_close``. The cause of the closing round's loss (-23.6 to -61.6 ps
  after routing) was not read.
- The late-kit ECO was not rebuilt on the mended RTL, and its clock estimate
  change was not run.
- The ``rtl`` check, gate simulation and the protocol models were not run at
  main.
- Local CI (``.ci/run`` with an empty ``HOME`` on a fresh clone of 7b3a084)
  printed ``ci: 10 passed, 0 failed`` in 21 min 41 s, beside the layout run.
