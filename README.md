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

**The frozen build (R21) gives SIGNOFF PASS, but it misses two of the
project's own targets (clock insertion and skew, and the parser's register
span), so it is not signed off against all its targets. The late-kit ECO
build on record (R19) was made on R17's frozen database, before R21's. It
meets every timing, slew, IR and layout bar under the raised capacitance, but
its sign-off is OPEN on two items that the `signoff` command cannot judge on
this design. The ECO has not yet been rebuilt on R21's frozen database, so
no ECO build matches the frozen build that `make` now gives. Release 1.0 is
not reached.**

The frozen block's closing run R21 rebuilt it from R17's detailed route (on
R13's synthesis, placement and clock tree, whose inputs have not changed),
with the repair engine that now keeps every wire its edits do
not make wrong (a held detailed route, `doc/plan.rst`, Routing the ECO's
changed nets). The result is a routed GDS on the fixed 235.008 x 146.88 um
outline with no router marker. `make signoff SIGNOFF_ARGS=--record` at
e84dc0d gives SIGNOFF PASS for `dse` with 28 checks passed, setup +1.0 ps at
SS and hold +5.0 ps at FF, and a release run beside it (`--release`, its own
`--out`) gives SIGNOFF PASS with 29 checks passed. The repair round and the
last fixes change no wire of a net they did not touch (`make round-wires` and
`make fix-wires` pass, from 799 and 26 untouched nets in R15 and R17). Before
R21, R17's build of the same block (setup +6.7 ps) was rebuilt by `make
signoff` from a clean checkout of 9048c47 (R20), byte for byte, in 2 h 33
min on 8 threads; R21's build has not been rebuilt from a clean checkout.

The late-kit ECO on R17's database (R18, R19) replaced all 263 banned cells
and then ran the repair engine on its own routed result until the paths
closed. The ECO round read -116.4 ps at SS once its 1,838 changed nets were
routed round the kept wires. The last fixes, which route again the nets that
came out much longer than in the frozen build, took it to -44.2 ps, the
closing round to -29.5 ps, the second pass to -0.8 ps, and the slew round and
threshold swaps to +0.5 ps, with hold +5.0 ps at FF and no slew pin over.
`signoff run signoff/dse_eco.toml` on R19 (R20, at 5f84b9c) gives SIGNOFF OPEN
with 28 checks passed. The two open items are `tool:` rows. The `rtl` check
cannot pair 19 registers of the RTL with the ECO netlist, although the ECO
changed no register and sign-off's `equiv` check proves that netlist equal to
the synthesised one, so the project's netlist match against the frozen build
stands in (`make eco-netlist-match`). Sign-off measures no `banned_cells`
figure, so `make eco-banned` stands in.

In R21 the ECO's first round on the new frozen database (1,846 nets to route
again) ran its held route through six attempts. Markers stayed on M3 at the
top edge of the frame store SRAM `g_buffer[1]` and beside a VDD strap, so the
round fell back to a route that holds nothing, which ended with no marker.
The round then read -170.2 ps of setup at SS and 73 slew pins, from -38.1 ps
and 10, where R18's round with the old engine went from -28.5 to -116.4 ps.
With every other wire held, the touched nets of a round this large take detours. The
ECO's later rounds and its sign-off have not been run on R21's frozen build.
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
- Static IR drop: 1.91% (13.4 mV) in R17, from 2.05% in R11. The table row
  stands where both narrow SRAM stacks are crossed by two M5 strap pairs, and
  the pdn stage stops if any SRAM has fewer (`make check-straps-fails`).
- The gap between the stacked narrow SRAMs: routing and DRC pass with no
  marker (R11, R13, R15, R17, R21).
- Setup and hold of the frozen build at SS, TT and FF in `func` and `shift`
  (R21): setup +1.0 ps at SS, hold +5.0 ps at FF. R13 ended at -41.0 ps on 14
  endpoints, R15 at -17.9 ps on 5 and R17 at +6.7 ps. In R21 the repair round
  took setup from -140.5 to -27.1 ps, the last fixes to -2.4 ps (9 hold
  buffers taken off the D pins of paths below 20 ps), and the new
  threshold-swap stage to +1.0 ps, with one driver swapped for a pin 0.4 ps
  over the slew limit.
- Setup, hold, slew and capacitance of the late-kit ECO build at SS, TT and FF
  in `func` and `shift` (R19): setup +0.5 ps at SS, hold +5.0 ps at FF, no
  pin over the slew limit, with 2.69% of the frozen cells changed. Four rounds
  of the repair engine on the ECO's routed result took it there from -116.4
  ps: the detoured nets routed again on their own, threshold swaps, pads,
  sizing, hold buffers, and buffers ahead of the far loads of long nets.
- Slew and capacitance at every corner and mode (R15, R17, R21: no pin over 320
  ps, from 80 in R13). The global-route stage repairs slew again after its
  last incremental routes, which had lengthened nets round the table row.
- Sign-off's clocks check: port registers within 38.4 ps of the mean arrival
  (R21).
- Clock gates copied at placement so that no gate's registers span more than
  60 um (59.9 um in R13, from 208.7 um in R09).
- The flow from synthesis to GDS as keyed `make` stages, with setup repair and
  useful skew (pad buffers ahead of early capture groups) at global route, the
  repair round after routing (threshold swaps alone for setup), the
  last-fixes stage on its routed result and a last threshold-swap stage that
  routes nothing, the kit update script, the late-kit ECO stage with
  banned-cell replacement, and `make views` for both builds (all view checks
  pass on R21's frozen build, and on R19's ECO build).
- The repair round and the last fixes keep every wire that their edits did
  not make wrong (R21): the nets of threshold swaps get their input wires
  back, the touched nets are routed globally without their old wires, and
  the detailed route holds every other net as special wiring. `make
  round-wires` passes (70 nets rerouted, 0 untouched wires changed, from 799
  in R15) and `make fix-wires` passes (17 rerouted, 0 untouched, from 26 in
  R17). Neither round worsened any figure. Two of the 70 nets in the round
  were not touched by its edits: `net14329` and the clock leaf net
  `u_table/u_way1/u_wide_gate/u_icg_leaf_2_clk`. They lay in the first
  attempt's 4 markers, so they were routed again and are counted as
  rerouted.
- The project's own checks: four-state reset check, scan shift through all
  nine chains of the placed and final netlists, the plan check on the placed
  and final databases, the SRAM strap check, the clock insertion and skew
  check, the banned-cell check, the routed-wire comparison of the repair
  rounds, the netlist match of the ECO build against the frozen one, the view
  checks and the ECO change report, each seen to fail on a
  bad input.

### Open

- Clock tree (own check): insertion 399.4 ps at SS against 350, and skew 97.4,
  90.4 and 88.3 ps at SS, TT and FF against 80 (R21, the tree of R13; R17's
  round, whose route also moved 32 clock nets, read 396.2 ps). Three trees
  built differently missed the insertion limit: R09 (381.0 ps), R11 (365.4
  ps and 69.4 ps, the best) and R13. The latest sink is
  `u_lookup/stash_addr_q[27]`. Sign-off's own clocks check passes. The tree
  of R20's register-box trial reads 391.9 ps and 75.9 ps on its placement
  estimate, against 407.9 ps and 71.5 ps for R13's.
- The parser's register groups spread up to 142.2 um against the 64 um that
  the plan derives (`make check-parser-span` fails). Register boxes held
  through placement pass the check at placement (R20,
  `flow/trials/parser_boxes`: widest group 52.8 um, setup at placement -96.0
  against -152.4 ps, at global route -89.0 against -70.5 ps worst and -1,158
  against -1,642 ps total), but they are not in the flow, since they change
  the signed-off build from placement on.
- The late-kit ECO (R19, on R17's final database, rounds in R18 and R19): all
  263 banned cells of 15 masters replaced, 1,807 of 67,155 cells changed
  (2.69%, and sign-off's `eco_changed_percent` 2.69; change report in
  `runs/r19_eco_changes.rst`), no banned cell left. Its sign-off is OPEN on
  two `tool:` rows in `signoff/pending`. The `rtl` check finds no partner in
  the ECO netlist for 19 registers of the RTL (`u_parser.state`,
  `u_learner.entry_state[1]`, `parser_events` and others) and reports their
  next states as different. The ECO adds, removes and renames no register,
  sign-off's `equiv` check proves every register and output of the ECO
  netlist equal to the synthesised netlist, and the same `rtl` check passes
  on the frozen netlist, which `equiv` proves equal to the same synthesised
  netlist. A second `rtl` run gave the same verdict (R20). The project's
  `scripts/netlist_match.py` stands in: it proves the ECO netlist equal to
  the frozen one with registers paired by name (`make eco-netlist-match`),
  and fails on a copy with one gate changed (`make eco-netlist-match-fails`).
  It is combinational, so the RTL match of the ECO build rests on the frozen
  build's `rtl` pass.
- R19's ECO rounds, run by the engine as it was before R21, also changed
  wires they did not touch: 946 untouched nets in the ECO round, 1,382 in the
  last fixes, 245 in the closing round, 149 in the second last fixes, 16 in
  the last round and 18 in the slew round (`make eco-round-wires`,
  `eco-fix-wires`, `eco-close-wires`, `eco-refix-wires`, `eco-last-wires` and
  `eco-slew-wires` fail on R19's build). The ECO's rounds now hold those
  wires (`flow/eco_drive.tcl`), but no ECO round has yet finished that way.
- The ECO is not rebuilt on R21's frozen build. Its first round there left
  markers at the top edge of the frame store SRAM `g_buffer[1]` on M3 and
  beside a VDD strap through six held attempts. Its fallback route, which
  holds nothing, ended with no marker, but the round read -170.2 ps at SS
  with 73 slew pins (R18's old-engine round: -116.4 ps, 60), and the later
  rounds were not run. The ECO's
  figures, change report and sign-off runs in this README are R19's, on
  R17's frozen database, which `make` no longer builds.
- The banned-cell goal of the ECO build stays open in every sign-off run,
  since sign-off measures no `banned_cells` figure (a `tool:` row in
  `signoff/pending`); `scripts/banned_cells.py` stands in (`make eco-banned`,
  and `make eco-banned-fails` on the frozen build, which fails as it must).
- Release runs: the frozen build's gives SIGNOFF PASS with 29 checks passed
  (R19 at c9a54dd, R20 in the clean checkout of 9048c47, and R21's build at
  62cede0). The ECO build's gives SIGNOFF FAIL with 28 passed (R20 at ad00ab9,
  on R19's build), failing `rtl` and the banned-cell goal, the two `tool:`
  rows, which a release run may not leave open.
- `make signoff` from a clean checkout (R20, 9048c47) covered the frozen
  build only. Its ECO half was stopped by hand, since the ECO's stages then
  took about four hours more and the whole run about seven and a half, which
  is longer than one working session. No clean checkout has built the ECO
  build whole, and none has built R21's frozen build; R21's was built by
  `make` in one clone from a copy of R17's build up to its detailed route.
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
- The frozen build has +1.0 ps of setup at SS (R21), where the plan asks for
  the 35 ps that the updated kit's capacitance costs it (R18 before its
  edits, on R17's build: -28.5 ps). The held route keeps the old wires
  round the touched nets, and the repair round ended 9.2 ps lower than
  R17's, whose route moved 799 other nets. A sizing round on the last fixes'
  result read +20.4 ps on its edits and -5.6 ps once routed, and the engine
  refused it.
- The held route cannot move a held wire, so a marker between a held net and
  a routed one needs another attempt with the held net reopened. In R21 the
  frozen build's repair round needed two attempts (9 and 7 minutes) and
  rerouted a clock leaf net that way. Each attempt of the frozen build's
  rounds routes all the touched nets again. The ECO's rounds keep each
  attempt's clean wires (`flow/eco_drive.tcl`). In a round as large as the
  ECO's first (1,846 touched nets), the held wires send the touched nets on
  detours: R21's read -170.2 ps at SS once routed, against -116.4 ps for
  R18's with the old engine.
- `flow/eco_drive.tcl` repeats the engine's runner of phases, since a change
  to `flow/eco_round.tcl` would rebuild the signed-off frozen stages.
- The ECO's slew round places its buffer halfway between a net's driver and
  the centre of its failing loads, by rule, and the threshold-swap stage
  swaps whole worst paths to SLVT, with a hold check at FF only.
- The last-fixes stage finds hold buffers by the repair's instance names
  (`hold` and a number) and judges their delay by a fixed bound of 15 ps at
  FF, not by the path.
- SRAM timing and power rest on typical-only views with a doubled derate, so
  every figure that touches a macro is an estimate.

## Targets and measured results

| target | limit | frozen build (R21, e84dc0d, on R17's detailed route) | ECO build (R19, on R17's final database, c9a54dd; not rebuilt on R21's) | state |
|---|---|---|---|---|
| core clock `clk` | 1.0 GHz at SS with OCV, 30 ps setup and 8 ps hold uncertainty | setup +1.0 ps at SS, +123.7 at TT, +171.5 at FF; hold +23.2 ps at SS, +12.2 at TT, +5.0 at FF | setup +0.5 ps at SS, +108.3 at TT, +156.8 at FF; hold +18.6 ps at SS, +11.3 at TT, +5.0 at FF | met |
| ring clock `ring_clk` | 200 MHz, 150 ps setup uncertainty | met at every corner | met at every corner | met |
| ports (frame in 400 ps, frame out 450 ps, source guard 550 ps, ring 2.5 ns) | met at every corner | met at every corner (sign-off's slack check, every port budget) | met at every corner (sign-off's slack check, every port budget) | met |
| modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF; shift setup +110.1 ps at SS | both timed at SS, TT and FF; shift setup +137.2 ps at SS | met |
| clock insertion (own check) | at most 350 ps | 399.4 ps at SS, 332.0 at TT, 299.1 at FF (extracted) | 411.4 ps at SS, 342.1 at TT, 308.8 at FF (updated rules) | open |
| clock skew (own check) | at most 80 ps | 97.4 ps at SS, 90.4 at TT, 88.3 at FF | 105.5 ps at SS, 97.3 at TT, 95.2 at FF | open |
| port registers near the mean arrival | within 50 ps | 38.4 ps | met (sign-off's clocks check) | met |
| slew and capacitance | Liberty's limits | no pin over at any corner | no pin over at any corner | met |
| routing and DRC | no marker | 0 router markers, DRC clean | 0 router markers, DRC clean | met |
| LVS, equivalence, RTL match | pass | pass | LVS and equivalence pass; RTL match open (`tool:`, register pairing), own netlist match against the frozen build passes | open |
| static IR drop | at most 2% per rail | 1.91% (13.4 mV) on the worse rail | passes (sign-off's ir check, at most 2%) | met |
| outline | die 1.6:1, 52% at the start | die 235.008 x 146.88 um (34,518 um2), core 230.688 x 142.56 um, 52.3% at the start, 59.3% final | same outline (sign-off's frozen check) | met |
| lookup latency and throughput | at most 6 cycles, at least 875 per 1,000 | 6 cycles, 969 per 1,000 | same RTL | met |
| SLVT share | at most 32% of cells | 18.0% of 67,162 cells (plan check on the final database) | 19.1% of 67,689 cells | met |
| cells | about 50,000 | 53,850 at synthesis, 67,162 placed | 67,689 placed (frozen 67,155 + 797 - 263) | |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, supply pins on M9 | same | met |
| power | (figure only) | 94.2 mW on the workload run (76.3 mW in the SRAMs, 6.9 mW clock) | 94.7 mW | |
| ECO: banned cells | none | 263 in the frozen build (15 masters) | none (`scripts/banned_cells.py`, every Vt; sign-off measures no such figure) | met, not judged by sign-off |
| ECO: changed instances | at most 10% | | 1,807 of 67,155, 2.69% (`scripts/eco_report.py`); 2.69% by sign-off's `eco_changed_percent` goal | met |

The sign-off runs behind the table, all from the project root: for the
frozen build `signoff run signoff/dse.toml -j 6 --record`, run by `make
signoff SIGNOFF_ARGS=--record` at e84dc0d in R21 (SIGNOFF PASS, 28 checks
passed), and `--release -j 4` with its own `--out` at 62cede0 (SIGNOFF PASS,
29 passed); for the ECO build, with `build` pointing at R17's build, where
R18's and R19's ECO lies, `signoff run signoff/dse_eco.toml -j 6 --record` at
c9a54dd (SIGNOFF FAIL, 27 checks passed; failed rtl, open goals), and plain
again at 5f84b9c in R20 (SIGNOFF OPEN, 28 passed; open rtl and goals, both
`tool:` rows). The own clock checks are `make clock-check` and `make
eco-clock-check`.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the design, one module per file; `dse_pkg.sv` holds the sizes, layouts and hashes |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell (never synthesized) |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | test inputs written for this project (replayed sequences, bad floorplan, kit, SDC and ECO cases, bench fault patches) |
| `model/` | Murphi models of the binding-table protocol (`make model`) |
| `constraints/` | the SDC, by mode (`func`, `shift`, and the flow's own reading) |
| `flow/` | ORFS synthesis settings, the Tcl stages from floorplan to GDS, the repair round, the late-kit ECO and the hand-off views; `flow/trials/` holds placement trials that are not in the flow |
| `scripts/` | the project's own checks (floorplan and scan plan, four-state reset, scan shift, clock insertion and skew, banned cells, routed wires kept by a repair round, the ECO netlist against the frozen one), the kit update, the ECO change report, the ECO's list of detoured nets, the held route's steps (holding routed nets as special wiring, copying wires between databases, the nets beside a marker) and the stage keys |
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
| `make cts`, `make route`, `make final` | the back end: clock tree, global and detailed routing, the repair round with fill, the last fixes, the last threshold swaps, final views and GDS |
| `make kit` | the updated kit under `build/kit` (banned cells, raised M2 to M7 capacitance) |
| `make eco-kit` | the late-kit ECO from the frozen final database into `build/dse_eco`: the ECO round, the last fixes, the closing round, a second pass of both, the slew round and the threshold swaps, then final views and GDS |
| `make views` | the hand-off views of both builds (`make views-one VIEWS_BUILD=...` for one) |
| `make signoff` | both builds, then both sign-off runs and the project's own checks on each (outside CI) |
| `make model` | the protocol models (outside CI) |

`make signoff` builds the frozen block from a clean checkout to GDS (2 h 33
min on 8 threads in R20, with the engine as it was then; in R21 the repair
round took 24 minutes, the last fixes 8 and the threshold swaps 2), then runs
the frozen sign-off beside the ECO build, then the ECO's sign-off, the clock
insertion and skew check with each build's extraction, the plan check, the
comparison of routed wires before and after each repair round, the scan shift
through every chain with its bad case, the four-state reset check with its bad
case, the banned-cell check on the ECO build and its failing run on the frozen
build, the netlist match of the ECO build against the frozen one with its bad
case, and the ECO change report. It prints a count of passed and failed
steps. The ECO's first round took 47 minutes in R18 and its four later
rounds 29 to 35 minutes each. In R21 its first round on the new frozen build
ran six held attempts in 42 minutes before falling back to a route that holds
nothing (32 minutes). R13 is such a run from a clean checkout at 9c25f81, and R20 one of
the frozen half. R15 to R17 and R21 were built by `make` in a clone whose
build folder began as a copy of an earlier build, so they rebuilt only the
stages that changed; R18 and R19 by `make` on R17's build, stage by stage as
the ECO's rounds were written (the commits are in their records). A detailed
route that holds nothing takes 24 GB of the machine's 47, the ECO round's
held route 38 GB at 12 router rounds, and each sign-off run up to 9 GB, so no
more than one sign-off should run beside a detailed route, and never two
detailed routes at once (the clean run's was killed so).
`build/` is scratch, and a fresh checkout starts it empty.
