# dse: DHCP snooping and lease-binding engine

`dse` snoops the DHCPv4 and DHCPv6 frames of one subscriber-port group of an
IPoE BNG. It adds option 82 to upstream DHCPv4 requests, wraps upstream DHCPv6
in a Relay-Forward with an Interface-ID, learns bindings from ACK and Reply
into a two-way cuckoo table of 1,024 entries, ages them out, and answers
source-guard lookups at one a cycle with a six-cycle latency. It is one flat
block of SystemVerilog on ASAP7 at 1.0 GHz: 67,802 placed cells in R29 and
ten SRAM macros, from OpenROAD-flow-scripts synthesis through our own Tcl
stages.

![routed layout of R29's frozen build](runs/final.png)

## State

Main mends two faults of the RTL and one flow setting that release 1.0 has:

- a frame of one beat right behind another frame put the frame store out of
  step, so a later frame was written over one not yet sent;
- renewals could leave every stash entry pending with none free or retiring,
  after which the learner looped and the frame path stopped until a core
  reset;
- the late-kit ECO estimated clock wires with the unmodified kit's
  capacitance, since a fixed clock figure overwrote the kit update.

The bench has a test for each RTL fault (`short_frames` in the
`backpressure` run, `stash_renewal` in the `table_full` run), and both fail
on release 1.0's RTL (`runs/r28_fault_mends.rst`).

**The frozen build was signed off in R29, and no database of it exists now.**
`make signoff SIGNOFF_ARGS=--record` at 67eb64a laid it out from the mended
RTL and its sign-off run gave SIGNOFF PASS with 28 checks passed (R28 to the
last fixes, R29 from the closing round on, `runs/r29_both_builds.rst`); its
release run gave SIGNOFF PASS with 29, and `make signoff-run` at 87629fc 28
again. That database was built on an earlier build machine and did not
reach the present one. Here `make` from an empty folder at 61981ff gives
R28's synthesis (54,190 cells) and tree (-0.5 ps of setup at SS), but a
different global route (overflow cleared after 14 extra rounds and -135.9
ps of setup at SS after its repair, against 19 and -114.8 ps), and so a
new layout from there on; a second run of that stage here repeated its own
result (R32, `runs/r32_new_machine.rst`). The new frozen build stops at
its closing round (`5_4_close`): from -56.5 ps of setup at SS after the last
fixes, the round judged its edits at -33.9 ps, read -55.1 ps with a worse
total once routed, and refused its result. It has no sign-off run. The
frozen figures below are R29's.

**The late-kit ECO build at main is not signed off.** On R29's frozen
build its first round converged (R30, `runs/r30_eco_first_round.rst`) and
its last fixes kept one M6 short beside the frame store SRAM `g_buffer[1]`
through their held attempts, after which the route that holds nothing was
still running when that build folder was lost (R31,
`runs/r31_eco_last_fixes.rst`). It has to be laid out again on the frozen
build made here. The last ECO build that finished and passed sign-off is
release 1.0's (004f33d), which carries both RTL faults and the old clock
wire estimate; the ECO figures below are its own.

Local CI (`.ci/run` with an empty `HOME`) passed on the present machine on
fresh clones of 61981ff (29 min 29 s, beside the layout run) and d75ed44
("ci: 10 passed, 0 failed", 28 min 45 s, alone); the commits after it change
documents only.

Release 1.0 is commit 004f33d. Its release runs of the frozen build `dse`
and the late-kit ECO build `dse_eco` gave SIGNOFF PASS with 29 and 30 checks
passed (R25, `runs/r25_release.rst`). It carries both RTL faults.

Neither build meets the specification's clock insertion and skew limits,
which sign-off does not measure and our own check (`make clock-check`,
`make eco-clock-check`) does: 387.2 ps and 85.8 ps at SS (frozen, R29) and
422.7 ps and 102.5 ps (ECO, release 1.0), against 350 and 80. Three tree
designs have missed: R09's own trunk, R11's three-buffer trunk with copied
gates (365.4 ps and 69.4 ps, the best), which R13 repeated on a new
placement, and a tree from the register centre with its own H-tree on M6 and
M7 (R26, R27, `runs/r27_tree_trial.rst`), which misses at the tree stage.
The plan's parser register span is also missed. Both items stand in
`signoff/pending`.

## Targets

| target (specification) | limit | frozen build (main, R29) | ECO build (release 1.0) | state | run |
|---|---|---|---|---|---|
| `clk` setup at SS, hold at FF | 1.0 GHz, 30/8 ps uncertainty | +3.4 ps, +5.4 ps | +6.8 ps, +5.1 ps | met | R29, R25 |
| `ring_clk`, ports, `shift` mode | budgets of the limits file | met at SS, TT, FF | met at SS, TT, FF | met | R29, R25 |
| clock insertion at SS | 350 ps | 387.2 ps | 422.7 ps | **missed** | R29, R24 |
| clock skew at SS | 80 ps | 85.8 ps | 102.5 ps | **missed** | R29, R24 |
| slew and capacitance | Liberty's limits | no pin over | no pin over | met | R29, R25 |
| DRC, LVS, equivalence | clean | clean | clean | met | R29, R25 |
| static IR drop | 2% per rail | 1.95% | 1.95% | met | R29, R25 |
| outline | 1.6:1, 52% at start | 235.008 x 146.88 um, 52.4% | same | met | R29, R25 |
| lookup latency, throughput | 6 cycles, 875 per 1,000 | 6, 969 | 6, 969 (faulty RTL) | met | R29, R25 |
| SLVT share | 32% of cells | 18.6% | 18.7% | met | R29, R24 |
| layers | signals M1 to M7 | M2 to M7 | same | met | R29, R25 |
| ECO banned cells | none | 273 (15 masters) | none | met | R29, R24 |
| ECO changed instances | 10% | | 2.04% (1,371) | met | R25 |

The frozen column holds the figures of R29's database, which no longer
exists (see State). Clock figures come from our own check on each build's
extraction, banned cells from `scripts/banned_cells.py`, the SLVT share from
the plan check; every other figure is sign-off's. Power on the workload run
is 94.1 mW (frozen, R29) and 94.7 mW (ECO, R23). R29's frozen build had
67,802 placed cells.

| plan figure | plan | frozen (R29) | state |
|---|---|---|---|
| parser register group span | 64 um | 144.3 um (`u_parser/w0`) | missed, three attempts (R10, R20, R24) |
| clock gate group span | 60 um | 59.6 um | met |
| port registers near mean arrival | 50 ps | 47.9 ps | met; 38.4 ps on R21's tree, which R28's layout replaced |

## Known weaknesses

- The ECO build has not been laid out on the mended RTL. On R29's frozen
  build its second round (`5_4_fix`) kept one M6 short of `u_parser/_07679_`
  with a held net near (79.6, 43.6) um through its held attempts and needed
  the route that holds nothing, which may move wires of nets that no round
  touched; `runs/r31_eco_last_fixes.rst`.
- The layout depends on the build machine, not only on the committed files
  and the thread count: with R28's synthesis and tree figures, the present
  machine's global route differs from R28's (R32). A signed-off database
  that is lost cannot be built again as it was, and the signed-off figures
  of R29 belong to a database that no longer exists.
- On the present machine the detailed route takes 119 minutes (51 in R28),
  so both builds from an empty folder, with the ECO's rounds, take longer
  than one working session; `runs/r32_new_machine.rst`.
- The ECO's rounds after the first run `flow/eco_kit_drive.tcl`, which
  repeats most of `flow/eco_drive.tcl` with one rule changed; the frozen
  build's rounds, which R32 ran again, keep `flow/eco_drive.tcl`, so the
  two can become one before those rounds next run.
- Mutants 24 and 98 survive (48 of 50 caught); they change behaviour that
  the interface leaves free, 24 by reasoning on the learner's timing, not by
  proof; `runs/r28_fault_mends.rst`, `runs/r13_closing.rst`.
- The new tests reach no renewal of an entry freed in the cycle after its
  compare, and their mixed stash rounds are random; `runs/r28_fault_mends.rst`.
- The stash bound is statistical: the bench passes a kick limit of 1 (679
  per mille) and catches only the removal of kicks; `doc/plan.rst`,
  Throughput and learn rate.
- The frozen build has +3.4 ps of setup at SS where the plan asks for the
  35 ps that the ECO's capacitance costs; `doc/plan.rst`, Margins kept for
  the ECO.
- The repair rounds' routed results read below their own estimates (the
  frozen closing round: +18.4 ps judged, -3.9 ps routed), and the
  global-route estimate is up to 67 ps optimistic on the worst endpoint;
  `runs/r29_both_builds.rst`, `runs/r15_closing.rst`.
- The held route keeps untouched wires without checking them against cells
  that a round resized; it laid one such short in R29 and two net-to-net
  shorts in R22 and R23 that the router did not report. The mending rounds
  (`flow/mend_round.tcl`, `flow/eco_mend.tcl`) find and reroute them
  (`scripts/find_shorts.py`); the router-side cause is unknown.
- The frozen build's mending round moves the clock pin of one named port
  register (`MEND_CLOCK_MOVES`), chosen from sign-off's clocks check, not
  found by the flow.
- The engine's own drive phase in `flow/eco_round.tcl` is unused by either
  build; both run it through `flow/eco_drive.tcl`.
- SRAM timing and power rest on typical-only views with a doubled derate.
- The RTL match of the ECO netlist holds 20 of 30,738 compare points by
  random simulation, not by proof; `runs/r23_clean_and_edges.rst`.

## Tools

The machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with its
built-in slang front end, Verilator 5, Icarus Verilog, KLayout, Python 3 and
ImageMagick (`make units-picture` only). `make model` installs Debian's
`rumur`.

## How to run

| command | what it does | time and memory |
|---|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in sign-off, the flow through placement, the early sign-off and the own checks with their bad cases | about 20 min (R29); 28 min 45 s on the present machine (R32) |
| `make signoff` | both builds from RTL, both sign-off runs and every own step | 3 h 36 min on 8 threads (R24); on the present machine the frozen build takes 3 h 14 min to its detailed route and 48 min more for its repair round (R32); the detailed route takes 24 GB; at main no whole run has ended |
| `make views` | the hand-off views of both builds (GDS, LEF, Liberty a corner a session, netlists, SPEF, SDC) | minutes on a built folder |
| `make eco-kit` | the late-kit ECO alone, on the frozen build | 1 h 28 min (R24); at main not yet run to its end: a first round of 62 min (R30), and last fixes of over 70 min whose route that holds nothing was still running (R31) |

Never run two detailed routes at once on 48 GB. The thread count is in every
stage's key, so `make THREADS=4` on a built folder rebuilds from synthesis.
`build/` is scratch and a fresh checkout starts it empty.

## Repository

| path | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/`, `tb/` | SRAM and clock-gate models, the self-checking testbench and its reference model |
| `tests/cases/` | test inputs written for this project |
| `model/` | Murphi models of the binding-table protocol |
| `constraints/` | the SDC, by mode |
| `flow/` | synthesis settings, the stages from floorplan to GDS, the repair rounds, the kit update and ECO, the views; `flow/trials/` holds trials outside the flow and CI, each run at the commit its record names (`held_route` at 93d5abb, R20; `parser_boxes` at 9efa278, R24; `clock_tree` at e5e46f3, R26 and R27) |
| `scripts/` | our own checks, the ECO change report and the stage keys |
| `signoff/` | sign-off configurations of both builds, the limits and the open items |
| `doc/` | interface specification, plan, design review, integration notes |
| `runs/` | the runs table (`runs/index.rst`), run records, pictures and report excerpts |
