# dse: DHCP snooping and lease-binding engine

`dse` snoops the DHCPv4 and DHCPv6 frames of one subscriber-port group of an IPoE
BNG. It adds option 82 to upstream DHCPv4 requests and wraps upstream DHCPv6 in a
Relay-Forward with an Interface-ID, with lengths and checksums corrected. It learns
bindings from the server's ACK and Reply messages into a two-way cuckoo table of
1,024 entries, removes them on Release and Decline, ages them out, and answers
source-guard lookups from the data plane at one a cycle with a six-cycle latency.
Configuration and counters sit on a register ring. The block is SystemVerilog on
ASAP7 at 1.0 GHz, about 50,000 standard cells and ten SRAM macros, one flat block
taken through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![routed layout](runs/final.png)

The design is **not signed off**, and release 1.0 is not reached. The latest
closing run (R15) rebuilt the frozen block from the global route on, at
commits 9be68d8 and ba7b39d on R13's synthesis, placement and clock tree,
whose inputs have not changed since: a routed GDS on the fixed 235.008 x
146.88 um outline with no router marker. Its sign-off passes every check but
one, setup at SS, which stays open in `signoff/pending` with its figure and
cause: -17.9 ps on 5 of 20,769 endpoints (R13: -41.0 ps on 14). Slew now
passes at every corner (R13: 80 pins over). ECO_STATUS_PLACEHOLDER
Figures come from the runs the table names, on 8 threads.

### Closed

- Interface specification, plan, integration notes and review table (`doc/`),
  with the plan brought to the as-built block (outline, macro placement, unit
  arrangement, clock tree and ECO margins) and a review of the changed plan
  (rows PR1 to PR9).
- Murphi models of the binding-table protocol (`model/`,
  `doc/protocol_model.rst`).
- Full-size RTL with STASH_DEPTH 4. Since R13 the parser sums the option 82
  block on a summer of its own, which took R11's worst path (-119.6 ps) out of
  the block's failing paths, with the same registers and latency.
- Self-checking testbench with a reference model: all twelve runs pass on the
  RTL and on the synthesized and final netlists (gatesim); coverage 98.7% of
  lines and 98.2% of branches; mutants 96.7% caught (95% of control
  mutants). The whole table is filled with keys spread by the real hashes
  (first refusal at 729 per mille, bound stated at 615 bindings), a refused
  learn is seen within 400 cycles, and the workload run gives 48.2 cycles per
  11-beat ACK.
- The fixed outline (die 1.6:1, 52.3% at the start), checked by the plan check
  with a bad outline case.
- Static IR drop: 1.91% (13.4 mV) in R15, 1.90% in R13, from 2.05% in R11. The table row
  stands where both narrow SRAM stacks are crossed by two M5 strap pairs, and
  the pdn stage stops if any SRAM has fewer (`make check-straps-fails`).
- The gap between the stacked narrow SRAMs: routing and DRC pass with no
  marker (R11, R13, R15).
- Slew and capacitance at every corner and mode (R15: no pin over 320 ps, from
  80 in R13). The global-route stage repairs slew again after its last
  incremental routes, which had lengthened nets round the table row.
- Sign-off's clocks check: port registers within 38.7 ps of the mean arrival
  (R15).
- Clock gates copied at placement so that no gate's registers span more than
  60 um (59.9 um in R13, from 208.7 um in R09).
- The flow from synthesis to GDS as keyed `make` stages, with setup repair and
  useful skew (pad buffers ahead of early capture groups) at global route, and
  the repair round after routing (threshold swaps alone for setup, which in
  R15 took setup from -140.5 to -17.9 ps and slew from 17 pins to none), the
  kit update script, the late-kit ECO stage with banned-cell replacement, and
  `make views` for both builds.
- The project's own checks: four-state reset check, scan shift through all
  nine chains of the placed and final netlists, the plan check on the placed
  and final databases, the SRAM strap check, the clock insertion and skew
  check, the banned-cell check, the routed-wire comparison of the repair
  rounds, the view checks and the ECO change report, each seen to fail on a
  bad input.

### Open

- Setup at SS in `func`: -17.9 ps on 5 of 20,769 endpoints (R15), from -41.0
  ps on 14 (R13). All five run from `u_table/u_way0/compare_key` through the
  learner's key compare to `u_lookup/stash_addr_q`, over nets routed at up to
  2.4 times their pin span, and carry hold buffers that the global-route
  stage's hold repair put there (122 ps on the worst path, 81 ps of it at the
  capture register's D pin). The global-route estimate was 67 ps optimistic
  on that endpoint.
- Clock tree (own check): insertion 396.3 ps at SS against 350, and skew 96.7,
  89.9 and 87.9 ps at SS, TT and FF against 80 (R15, the tree of R13), worse
  than R11 (365.4 ps and 69.4 ps). The latest sink is
  `u_lookup/stash_addr_q[27]`.
- The repair round reroutes the nets it touched, but the router also changed
  the wires of 799 nets it did not touch, 32 of them clock nets (`make
  round-wires` fails, R15; 976 in R13). Its hold at FF ended 0.2 ps lower
  than before it (+2.8 from +3.0 ps), so it also misses its bar of no figure
  worse anywhere.
- The parser's register groups spread up to 142.2 um against the 64 um that
  the plan derives (`make check-parser-span` fails).
- The late-kit ECO: on R13's database (R14) the banned-cell replacement (263
  cells of 14 masters into 557) and the repair routed 1,860 nets, whose wires
  detoured round the kept ones: -146.7 ps of setup and 170 slew pins after
  routing, from -94.9 ps and 143 before the edits. The round refused the
  result, so R14 has no database, GDS, views, change report or sign-off. The
  last ECO build with a sign-off run (R12, on R11, SIGNOFF OPEN) misses setup,
  hold, slew, IR drop and skew, as the table shows, and its views were built
  (R12 record).
- The frozen build's release run (`signoff run signoff/dse.toml --release`)
  gives SIGNOFF FAIL with 27 checks passed, failing on slack and electrical
  (R13). The ECO build's release run was not made, since R14 kept no
  database.

### Known weaknesses

- Mutants 5 and 98 survive (numbered 28 and 99 before the RTL change of R13,
  which redraws the sample). 5 changes lookups only in cycles before a
  removing frame's first beat, which the interface leaves free; 98 changes
  the cuckoo path, which the interface does not define.
- The stash bound is statistical: the bench passes a design with a kick limit
  of 1 (679 per mille) and catches only the removal of kicks.
- The clock wire estimate does not carry from one tree to the next (exact on
  R09, 31 ps high on R11).
- The global-route estimate is optimistic by up to 67 ps on the worst
  endpoint (R15: -73.6 ps estimated, -140.5 ps extracted), so setup repaired
  there with a 20 ps margin comes out failing once routed, and the repair
  round's threshold swaps carry the rest.
- The repair round's estimate of its own edits was 19 ps optimistic in R15
  (+1.4 ps judged, -17.9 ps routed), so its pads ahead of early capture groups
  found no failing endpoint to act on.
- Once any net is estimated from the placement, each OpenROAD repair command
  estimates every net that way again; repairs on a routed database therefore
  run on the extraction alone, and the nets they change are timed without
  wires until the round's final extraction.
- SRAM timing and power rest on typical-only views with a doubled derate, so
  every figure that touches a macro is an estimate.

## Targets and measured results

| target | limit | frozen build (R13, 9c25f81) | ECO build (R12, on the R11 database, e88a538) | state |
|---|---|---|---|---|
| core clock `clk` | 1.0 GHz at SS with OCV, 30 ps setup and 8 ps hold uncertainty | setup -41.0 ps at SS (14 of 20,769 endpoints), +125.6 at TT, +174.0 at FF; hold +5.0 ps at FF | setup -164.4 ps at SS (177 endpoints); hold -14.2 ps at FF on one scan input | open |
| ring clock `ring_clk` | 200 MHz, 150 ps setup uncertainty | over +2,000 ps | over +2,000 ps | met |
| ports (frame in 400 ps, frame out 450 ps, source guard 550 ps, ring 2.5 ns) | met at every corner | worst output setup +98.3 ps at SS (`scan_out[2]`), worst output hold +41.9 ps at FF | output setup and hold met at every corner | met |
| modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF; shift setup +113.5 ps at SS | both timed at SS, TT and FF | met |
| clock insertion | at most 350 ps | 396.1 ps at SS, 329.4 at TT, 296.6 at FF (extracted) | 386.7 ps at SS, 313.0 at TT, 280.2 at FF (updated rules) | open |
| clock skew | at most 80 ps | 97.4 ps at SS, 90.3 at TT, 88.1 at FF | 83.5 ps at SS, 68.0 at TT, 66.4 at FF | open |
| port registers near the mean arrival | within 50 ps | 41.1 ps | 25.0 ps | met |
| slew and capacitance | Liberty's limits | 80 pins over 320 ps at SS; capacitance met | 138 pins over 320 ps at SS | open |
| routing and DRC | no marker | 0 router markers, DRC clean | 0 router markers, DRC clean | met |
| LVS, equivalence, RTL match | pass | pass | LVS and equivalence pass; the rtl check passes with signoff 1.6d (it reported 19 learner registers as differing with the earlier version) | met |
| static IR drop | at most 2% per rail | 1.90% (13.3 mV) | 2.06% at a narrow SRAM | met |
| outline | die 1.6:1, 52% at the start | die 235.008 x 146.88 um (34,518 um2), core 230.688 x 142.56 um, 52.3% at the start, 59.2% final | same outline | met |
| lookup latency and throughput | at most 6 cycles, at least 875 per 1,000 | 6 cycles, 969 per 1,000 | same RTL | met |
| SLVT share | at most 32% of cells | 18.2% of 67,050 cells (plan check on the final database) | 17.9% of 66,053 cells | met |
| cells | about 50,000 | 53,860 at synthesis, 67,050 placed | 66,053 placed (frozen 65,607 + 731 - 285) | |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, supply pins on M9 | same | met |
| power | (figure only) | 94.2 mW on the workload run | 94.8 mW | |
| ECO: banned cells | none | 263 in the frozen build (14 masters) | none (`scripts/banned_cells.py`, every Vt) | met |
| ECO: changed instances | at most 10% | | 1,174 of 65,607, 1.79% (`scripts/eco_report.py`, and sign-off's `eco_changed_percent` goal) | met |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the design, one module per file; `dse_pkg.sv` holds the sizes, layouts and hashes |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell (never synthesized) |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | test inputs written for this project (replayed sequences, bad floorplan, kit, SDC and ECO cases, bench fault patches) |
| `model/` | Murphi models of the binding-table protocol (`make model`) |
| `constraints/` | the SDC, by mode (`func`, `shift`, and the flow's own reading) |
| `flow/` | ORFS synthesis settings, the Tcl stages from floorplan to GDS, the repair round, the late-kit ECO and the hand-off views |
| `scripts/` | the project's own checks (floorplan and scan plan, four-state reset, scan shift, clock insertion and skew, banned cells, routed wires kept by a repair round), the kit update, the ECO change report and the stage keys |
| `signoff/` | sign-off configurations of the frozen (`dse.toml`) and ECO (`dse_eco.toml`) builds, the specification's limits and the open items |
| `doc/` | the interface specification, the plan, the review table, integration notes, the protocol model |
| `runs/` | the runs table, run records, the layout picture and report excerpts |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with its
built-in slang front end, Verilator 5, Icarus Verilog, KLayout and Python 3. `make
model` also needs Debian's `rumur`, which it installs. No other package is fetched.

## How to run

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, `signoff run --early` on the placed database, the plan check and its two bad cases, the SRAM strap check's bad case, the four-state reset check and the scan shift simulation |
| `make synth`, `make floorplan`, `make place` | the front end, each stage keyed on the content of its inputs |
| `make cts`, `make route`, `make final` | the back end: clock tree, global and detailed routing, the repair round with fill, final views and GDS |
| `make kit` | the updated kit under `build/kit` (banned cells, raised M2 to M7 capacitance) |
| `make eco-kit` | the late-kit ECO from the frozen final database into `build/dse_eco` |
| `make views` | the hand-off views of both builds (`make views-one VIEWS_BUILD=...` for one) |
| `make signoff` | both builds, then both sign-off runs and the project's own checks on each (outside CI) |
| `make model` | the protocol models (outside CI) |

`make signoff` builds the frozen block from a clean checkout to GDS (1 h 49 min
on 8 threads in R13, of which detailed routing and the repair round took 76
minutes), then runs the frozen sign-off beside the ECO build (about an hour
and a half in R14, most of it detailed routing), then the ECO's sign-off, the
clock insertion and skew check with each build's extraction, the plan check,
the comparison of routed wires before and after each repair round, the scan
shift through every chain with its bad case, the four-state reset check with
its bad case, the banned-cell check on the ECO build and its failing run on
the frozen build, and the ECO change report. It prints a count of passed and
failed steps. R13 is such a run at 9c25f81; its frozen sign-off had to be
started by hand (see the R13 record), and the commits since then change
`scripts/stage_key`, the routed-wire comparison and the slew repair of the
global-route stage, which was tried only to global route. The detailed route
takes 24 GB of the machine's 47, so nothing large should run beside it.
`build/` is scratch, and a fresh checkout starts it empty.
