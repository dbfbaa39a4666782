# dse: DHCP snooping and lease-binding engine

`dse` snoops the DHCPv4 and DHCPv6 frames of one subscriber-port group of an
IPoE BNG. It adds option 82 to upstream DHCPv4 requests, wraps upstream DHCPv6
in a Relay-Forward with an Interface-ID, learns bindings from ACK and Reply
into a two-way cuckoo table of 1,024 entries, ages them out, and answers
source-guard lookups at one a cycle with a six-cycle latency. It is one flat
block of SystemVerilog on ASAP7 at 1.0 GHz: 67,162 placed cells and ten SRAM
macros, from OpenROAD-flow-scripts synthesis through our own Tcl stages.

![routed layout](runs/final.png)

## State

Main mends two faults of the RTL and one flow setting that release 1.0 has
(R28, `runs/r28_fault_mends.rst`):

- a frame of one beat right behind another frame put the frame store out of
  step, so a later frame was written over one not yet sent;
- renewals could leave every stash entry pending with none free or retiring,
  after which the learner looped and the frame path stopped until a core
  reset;
- the late-kit ECO estimated clock wires with the unmodified kit's
  capacitance, since a fixed clock figure overwrote the kit update.

The bench has a test for each RTL fault (`short_frames` in the
`backpressure` run, `stash_renewal` in the `table_full` run), and both fail
on release 1.0's RTL. Bench, coverage and mutants pass at main.

**Neither build at main is signed off.** The frozen build was laid out again
from the mended RTL in R28 through detailed route (0 violations), the repair
round and the last fixes, which ended at -23.6 ps of setup at SS and -0.2 ps
of hold at FF. The closing round added for it judged its routed result worse
(-61.6 ps at SS) and refused it, so `make signoff` stops there at main. The
ECO build was not rebuilt, and no sign-off run was made at main. The
figures come from the run at 7b3a084; local CI passed on a fresh clone of
that commit.

Release 1.0 is commit 004f33d. Its release runs (`signoff run ...
--release`) of the frozen build `dse` and the late-kit ECO build `dse_eco`
gave SIGNOFF PASS with 29 and 30 checks passed (R25,
`runs/r25_release.rst`), and the tables below give its figures. It carries
both RTL faults.

Neither build is signed off against the specification's clock insertion
and skew limits, which sign-off does not measure and our own check
(`make clock-check`, `make eco-clock-check`) does. Release 1.0 reads
399.4 ps of insertion and 97.4 ps of skew at SS (frozen) and 422.7 ps and
102.5 ps (ECO), against 350 and 80. Three tree designs have missed: R09's
own trunk, R11's three-buffer trunk with copied gates (365.4 ps and 69.4 ps,
the best), which R13 repeated on a new placement, and a tree from the
register centre with its own H-tree on M6 and M7 (R26, R27,
`runs/r27_tree_trial.rst`), which misses at the tree stage. The plan's
parser register span is also missed. Both items stand in `signoff/pending`.

## Targets of release 1.0

| target (specification) | limit | frozen build | ECO build | state | run |
|---|---|---|---|---|---|
| `clk` setup at SS, hold at FF | 1.0 GHz, 30/8 ps uncertainty | +1.0 ps, +5.0 ps | +6.8 ps, +5.1 ps | met | R25 |
| `ring_clk`, ports, `shift` mode | budgets of the limits file | met at SS, TT, FF | met at SS, TT, FF | met | R25 |
| clock insertion at SS | 350 ps | 399.4 ps | 422.7 ps | **missed** | R24 |
| clock skew at SS | 80 ps | 97.4 ps | 102.5 ps | **missed** | R24 |
| slew and capacitance | Liberty's limits | no pin over | no pin over | met | R25 |
| DRC, LVS, equivalence | clean | clean | clean | met | R25 |
| static IR drop | 2% per rail | 1.91% | 1.95% | met | R25 |
| outline | 1.6:1, 52% at start | 235.008 x 146.88 um, 52.3% | same | met | R25 |
| lookup latency, throughput | 6 cycles, 875 per 1,000 | 6, 969 | same RTL | met | R25 |
| SLVT share | 32% of cells | 18.0% | 18.7% | met | R24 |
| layers | signals M1 to M7 | M2 to M7 | same | met | R25 |
| ECO banned cells | none | 263 (15 masters) | none | met | R24 |
| ECO changed instances | 10% | | 2.04% (1,371) | met | R25 |

Clock figures come from our own check on each build's extraction, banned cells
from `make eco-banned`, the SLVT share from the plan check; every other
figure is sign-off's. Power on the workload run is 94.2 mW (frozen) and
94.7 mW (ECO).

| plan figure | plan | frozen and ECO | state |
|---|---|---|---|
| parser register group span | 64 um | 142.2 um (`u_parser/w1`) | missed, three attempts (R10, R20, R24) |
| clock gate group span | 60 um | 59.9 um | met (R13) |
| port registers near mean arrival | 50 ps | 38.4 ps, 38.5 ps | met (R21, R23) |

## Known weaknesses

- Mutants 24 and 98 survive (48 of 50 caught at main); they change
  behaviour that the interface leaves free, 24 by reasoning on the learner's
  timing, not by proof; `runs/r28_fault_mends.rst`, `runs/r13_closing.rst`.
- The new tests reach no renewal of an entry freed in the cycle after its
  compare, and their mixed stash rounds are random; `runs/r28_fault_mends.rst`.
- The stash bound is statistical: the bench passes a kick limit of 1 (679
  per mille) and catches only the removal of kicks; `doc/plan.rst`,
  Throughput and learn rate.
- The frozen build has +1.0 ps of setup at SS where the plan asks for the
  35 ps that the ECO's capacitance costs; `doc/plan.rst`, Margins kept for
  the ECO.
- The global-route estimate is up to 67 ps optimistic on the worst
  endpoint; `runs/r15_closing.rst`.
- The router laid two shorts it did not report; the ECO's mending round finds
  and reroutes them, the cause is unknown; `runs/r23_clean_and_edges.rst`.
- The frozen build's rounds run through the ECO's driver
  (`flow/eco_drive.tcl`, `eco_guides.tcl`) and closing round
  (`flow/eco_close.tcl`) since R28, while the engine's own drive phase in
  `flow/eco_round.tcl` stays unused by either build, and `eco_skew.tcl` serves
  the ECO alone.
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
| `make ci` | the test command: lock, design, bench, coverage and mutants in sign-off, the flow through placement, the early sign-off and the own checks with their bad cases | about 15 min |
| `make signoff` | both builds from RTL, both sign-off runs and every own step | 3 h 36 min on 8 threads (R24); the detailed route takes 24 GB |
| `make views` | the hand-off views of both builds (GDS, LEF, Liberty a corner a session, netlists, SPEF, SDC) | minutes on a built folder |
| `make eco-kit` | the late-kit ECO alone, on the frozen build | 1 h 28 min (R24) |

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
