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

**The frozen build gives SIGNOFF PASS, but it misses two of the project's own
targets (clock insertion and skew, and the parser's register span), so it is
not signed off against all its targets. The late-kit ECO build (R19) meets
every timing, slew, IR and layout bar under the raised capacitance, but its
sign-off is OPEN on two items that the `signoff` command cannot judge on this
design. Release 1.0 is not reached.**

The frozen block's closing runs R15 and R17 rebuilt it from the global route
on, on R13's synthesis, placement and clock tree, whose inputs have not changed
since (R15 at 9be68d8 and ba7b39d, R17 at 569da03 for its last stage). The
result is a routed GDS on the fixed 235.008 x 146.88 um outline with no router
marker. `signoff run signoff/dse.toml` gives SIGNOFF PASS with 28 checks
passed, setup +6.7 ps at SS and hold +4.9 ps at FF, and the release run
(`--release`, repeated at c9a54dd) gives SIGNOFF PASS with 29 checks passed.
`make signoff` from a clean checkout of 9048c47 (R20) rebuilt the frozen block
to GDS in 2 h 33 min on 8 threads, byte for byte R17's netlist, and its
sign-off and release runs gave SIGNOFF PASS with 29 checks passed.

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
figure, so `make eco-banned` stands in. Figures come from the runs the table
names, on 8 threads.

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
  marker (R11, R13, R15, R17).
- Setup and hold of the frozen build at SS, TT and FF in `func` and `shift`
  (R17): setup +6.7 ps at SS, hold +4.9 ps at FF. R13 ended at -41.0 ps on 14
  endpoints and R15 at -17.9 ps on 5. Setup repair with twenty passes at
  global route and useful skew took R15 there; R17's last-fixes stage took
  16 hold buffers off the D pins of paths below 20 ps where hold slack covered
  them, and padded one gate copy's clock.
- Setup, hold, slew and capacitance of the late-kit ECO build at SS, TT and FF
  in `func` and `shift` (R19): setup +0.5 ps at SS, hold +5.0 ps at FF, no
  pin over the slew limit, with 2.69% of the frozen cells changed. Four rounds
  of the repair engine on the ECO's routed result took it there from -116.4
  ps: the detoured nets routed again on their own, threshold swaps, pads,
  sizing, hold buffers, and buffers ahead of the far loads of long nets.
- Slew and capacitance at every corner and mode (R15, R17: no pin over 320
  ps, from 80 in R13). The global-route stage repairs slew again after its
  last incremental routes, which had lengthened nets round the table row.
- Sign-off's clocks check: port registers within 39.0 ps of the mean arrival
  (R17).
- Clock gates copied at placement so that no gate's registers span more than
  60 um (59.9 um in R13, from 208.7 um in R09).
- The flow from synthesis to GDS as keyed `make` stages, with setup repair and
  useful skew (pad buffers ahead of early capture groups) at global route, the
  repair round after routing (threshold swaps alone for setup, which in R15
  took setup from -140.5 to -17.9 ps and slew from 17 pins to none) and the
  last-fixes stage on its routed result (R17: -17.9 to +6.7 ps, 24 nets
  rerouted, no figure worse), the kit update script, the late-kit ECO stage
  with banned-cell replacement, and `make views` for both builds.
- The project's own checks: four-state reset check, scan shift through all
  nine chains of the placed and final netlists, the plan check on the placed
  and final databases, the SRAM strap check, the clock insertion and skew
  check, the banned-cell check, the routed-wire comparison of the repair
  rounds, the netlist match of the ECO build against the frozen one, the view
  checks and the ECO change report, each seen to fail on a
  bad input.

### Open

- Clock tree (own check): insertion 396.2 ps at SS against 350, and skew 96.8,
  90.0 and 87.9 ps at SS, TT and FF against 80 (R17, the tree of R13). Three
  trees built differently missed the insertion limit: R09 (381.0 ps), R11
  (365.4 ps and 69.4 ps, the best) and R13. The latest sink is
  `u_lookup/stash_addr_q[27]`. Sign-off's own clocks check passes. The tree
  of R20's register-box trial reads 391.9 ps and 75.9 ps on its placement
  estimate, against 407.9 ps and 71.5 ps for R13's.
- The repair round reroutes the nets it touched, but the router also changed
  the wires of 799 nets it did not touch, 32 of them clock nets (`make
  round-wires` fails, R15; 976 in R13), and the last-fixes stage those of 26
  (13 clock nets; `make fix-wires` fails, R17). The round's hold at FF ended
  0.2 ps lower than before it (+2.8 from +3.0 ps), so it also misses its bar
  of no figure worse anywhere; the last-fixes stage worsened no figure. A
  detailed route with every untouched net held as special wiring
  (`flow/trials/held_route`, R20) routed the last fixes' 24 nets again with
  no marker and no untouched wire changed, in 3 minutes instead of 19, but it
  is not in the flow, and its result was not timed.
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
- The ECO's rounds also change wires they did not touch: 946 untouched nets
  in the ECO round, 1,382 in the last fixes, 245 in the closing round, 149 in
  the second last fixes, 16 in the last round and 18 in the slew round (`make
  eco-round-wires`, `eco-fix-wires`, `eco-close-wires`, `eco-refix-wires`,
  `eco-last-wires` and `eco-slew-wires` fail, R19 and R20).
- The banned-cell goal of the ECO build stays open in every sign-off run,
  since sign-off measures no `banned_cells` figure (a `tool:` row in
  `signoff/pending`); `scripts/banned_cells.py` stands in (`make eco-banned`,
  and `make eco-banned-fails` on the frozen build, which fails as it must).
- Release runs: the frozen build's gives SIGNOFF PASS with 29 checks passed
  (R19 at c9a54dd, and R20 in the clean checkout of 9048c47). The ECO
  build's gives SIGNOFF FAIL with 28 passed (R20 at ad00ab9), failing `rtl`
  and the banned-cell goal, the two `tool:` rows, which a release run may not
  leave open.
- `make signoff` from a clean checkout (R20, 9048c47) covered the frozen
  build only. Its ECO half was stopped by hand, since the ECO's stages take
  about four hours more and the whole run about seven and a half, which is
  longer than one working session. No clean checkout has built the ECO build
  whole; R19's ECO database was built by `make` stage by stage in one clone.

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
- The frozen build has +6.7 ps of setup at SS, where the plan asks for the
  35 ps that the updated kit's capacitance costs it (R18 before its edits:
  -28.5 ps).
- The repair engine's incremental global route counts the old wires of the
  nets it routes again, since they are destroyed only after the edits: on
  R15's database that lengthened the banned cells' rerouted nets by 15% in
  all and sent long ones off M6 (`doc/plan.rst`, Routing the ECO's changed
  nets). The ECO's later rounds route the detoured nets again on their own
  (R18: 22 nets, -116.4 to -44.2 ps with the other fixes), but each round's
  own route still costs it part of its estimate (R18's closing round: +7.2
  ps judged, -29.5 ps routed). The frozen build's repair round and last
  fixes share the weakness and were not rebuilt with a cure, which would
  change the signed-off database.
- The ECO's slew round places its buffer halfway between a net's driver and
  the centre of its failing loads, by rule, and the threshold-swap stage
  swaps whole worst paths to SLVT, with a hold check at FF only.
- The last-fixes stage finds hold buffers by the repair's instance names
  (`hold` and a number) and judges their delay by a fixed bound of 15 ps at
  FF, not by the path.
- SRAM timing and power rest on typical-only views with a doubled derate, so
  every figure that touches a macro is an estimate.

## Targets and measured results

| target | limit | frozen build (R17, 569da03, on R15's route) | ECO build (R19, on R17's final database, c9a54dd) | state |
|---|---|---|---|---|
| core clock `clk` | 1.0 GHz at SS with OCV, 30 ps setup and 8 ps hold uncertainty | setup +6.7 ps at SS, +123.8 at TT, +170.7 at FF; hold +22.5 ps at SS, +12.3 at TT, +4.9 at FF | setup +0.5 ps at SS, +108.3 at TT, +156.8 at FF; hold +18.6 ps at SS, +11.3 at TT, +5.0 at FF | met |
| ring clock `ring_clk` | 200 MHz, 150 ps setup uncertainty | met at every corner | met at every corner | met |
| ports (frame in 400 ps, frame out 450 ps, source guard 550 ps, ring 2.5 ns) | met at every corner | worst output setup +97.6 ps at SS (`scan_out[2]`), worst output hold +41.1 ps at FF | met at every corner (sign-off's slack check, every port budget) | met |
| modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF; shift setup +110.2 ps at SS | both timed at SS, TT and FF; shift setup +137.2 ps at SS | met |
| clock insertion (own check) | at most 350 ps | 396.2 ps at SS, 329.6 at TT, 297.0 at FF (extracted) | 411.4 ps at SS, 342.1 at TT, 308.8 at FF (updated rules) | open |
| clock skew (own check) | at most 80 ps | 96.8 ps at SS, 90.0 at TT, 87.9 at FF | 105.5 ps at SS, 97.3 at TT, 95.2 at FF | open |
| port registers near the mean arrival | within 50 ps | 39.0 ps | met (sign-off's clocks check) | met |
| slew and capacitance | Liberty's limits | no pin over at any corner | no pin over at any corner | met |
| routing and DRC | no marker | 0 router markers, DRC clean | 0 router markers, DRC clean | met |
| LVS, equivalence, RTL match | pass | pass | LVS and equivalence pass; RTL match open (`tool:`, register pairing), own netlist match against the frozen build passes | open |
| static IR drop | at most 2% per rail | 1.91% (13.4 mV) on VDD, 1.90% on VSS | passes (sign-off's ir check, at most 2%) | met |
| outline | die 1.6:1, 52% at the start | die 235.008 x 146.88 um (34,518 um2), core 230.688 x 142.56 um, 52.3% at the start, 59.3% final | same outline (sign-off's frozen check) | met |
| lookup latency and throughput | at most 6 cycles, at least 875 per 1,000 | 6 cycles, 969 per 1,000 | same RTL | met |
| SLVT share | at most 32% of cells | 17.9% of 67,155 cells (plan check on the final database) | 19.1% of 67,689 cells | met |
| cells | about 50,000 | 53,850 at synthesis, 67,155 placed | 67,689 placed (frozen 67,155 + 797 - 263) | |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, supply pins on M9 | same | met |
| power | (figure only) | 94.2 mW on the workload run (76.3 mW in the SRAMs, 6.9 mW clock) | 94.7 mW | |
| ECO: banned cells | none | 263 in the frozen build (15 masters) | none (`scripts/banned_cells.py`, every Vt; sign-off measures no such figure) | met, not judged by sign-off |
| ECO: changed instances | at most 10% | | 1,807 of 67,155, 2.69% (`scripts/eco_report.py`); 2.69% by sign-off's `eco_changed_percent` goal | met |

The sign-off runs behind the table, both from the project root with `build`
pointing at R17's build, where R18's and R19's ECO lies: for the frozen build
`signoff run signoff/dse.toml -j 5 --record` at 569da03 (SIGNOFF PASS, 28
checks passed) and `--release` at c9a54dd (SIGNOFF PASS, 29 passed); for the
ECO build `signoff run signoff/dse_eco.toml -j 6 --record` at c9a54dd
(SIGNOFF FAIL, 27 checks passed; failed rtl, open goals), and plain again at
5f84b9c in R20 (SIGNOFF OPEN, 28 passed; open rtl and goals, both `tool:`
rows). The own clock checks are `make clock-check` and `make eco-clock-check`.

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
| `scripts/` | the project's own checks (floorplan and scan plan, four-state reset, scan shift, clock insertion and skew, banned cells, routed wires kept by a repair round, the ECO netlist against the frozen one), the kit update, the ECO change report, the ECO's list of detoured nets and the stage keys |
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
| `make cts`, `make route`, `make final` | the back end: clock tree, global and detailed routing, the repair round with fill, the last fixes, final views and GDS |
| `make kit` | the updated kit under `build/kit` (banned cells, raised M2 to M7 capacitance) |
| `make eco-kit` | the late-kit ECO from the frozen final database into `build/dse_eco`: the ECO round, the last fixes, the closing round, a second pass of both, the slew round and the threshold swaps, then final views and GDS |
| `make views` | the hand-off views of both builds (`make views-one VIEWS_BUILD=...` for one) |
| `make signoff` | both builds, then both sign-off runs and the project's own checks on each (outside CI) |
| `make model` | the protocol models (outside CI) |

`make signoff` builds the frozen block from a clean checkout to GDS (1 h 49 min
on 8 threads in R13; in R15 and R17 the global route took 16 minutes, the
detailed route 33, the repair round 25 and the last fixes 27), then runs the
frozen sign-off beside the ECO build, then the ECO's sign-off, the clock
insertion and skew check with each build's extraction, the plan check, the
comparison of routed wires before and after each repair round, the scan shift
through every chain with its bad case, the four-state reset check with its bad
case, the banned-cell check on the ECO build and its failing run on the frozen
build, the netlist match of the ECO build against the frozen one with its bad
case, and the ECO change report. It prints a count of passed and failed
steps. The ECO build takes its round (47 minutes in R18, most of it detailed
routing), four more rounds on its routed result of 29 to 35 minutes each, and
the threshold-swap stage of a minute. R13 is such a run from a clean checkout
at 9c25f81. R15 to R17 were built by `make` in a clone whose build folder
began as a copy of R13's, so they rebuilt only the stages from the global
route on, and R18 and R19 by `make` on R17's build in the same clone, stage by
stage as the ECO's rounds were written (the commits are in their records). The
detailed route takes 24 GB of the machine's 47 and each sign-off run up to 9
GB, so no more than one sign-off should run beside a detailed route, and never
two detailed routes at once (the clean run's was killed so).
`build/` is scratch, and a fresh checkout starts it empty.
