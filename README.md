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
build (R23), rebuilt by `make` on R21's frozen database, meets every timing,
slew, LVS, DRC, IR and layout bar of sign-off under the raised capacitance.
Its sign-off is OPEN on one item that the `signoff` command cannot judge (the
banned-cell goal, a `tool:` row; the project's own check finds no banned
cell), and it misses the same two own targets. Release 1.0 is not reached.
In R24 a clean checkout of 182793b rebuilt R21's frozen build and R23's ECO
build with `make signoff` in 3 h 36 min, byte for byte apart from time
stamps (`runs/r24_clean_final.rst`).**

The frozen block's closing run R21 rebuilt it from R17's detailed route (on
R13's synthesis, placement and clock tree, whose inputs have not changed),
with the repair engine that now keeps every wire its edits do
not make wrong (a held detailed route, `doc/plan.rst`, Routing the ECO's
changed nets). The result is a routed GDS on the fixed 235.008 x 146.88 um
outline with no router marker. `make signoff SIGNOFF_ARGS=--record` at
e84dc0d gives SIGNOFF PASS for `dse` with 28 checks passed, setup +1.0 ps at
SS and hold +5.0 ps at FF. The same run of `make signoff` at 8cf48ad in R22
gave the same sign-off and the same figures, and a release run beside it
(`--release`, its own `--out`) gives SIGNOFF PASS with 29 checks passed. The
repair round and the last fixes change no wire of a net they did not touch
(`make round-wires` and `make fix-wires` pass, from 799 and 26 untouched
nets in R15 and R17). In R23 a fresh clone of 36976a3 rebuilt this build
with `make signoff` in 1 h 24 min on 8 threads: the same final netlist and
DEF byte for byte, the SPEF apart from its date, the GDS apart from its time
stamps. Its frozen sign-off and a release run beside it both gave SIGNOFF
PASS with 29 checks passed (`runs/r23_clean_and_edges.rst`). A clean
checkout of 182793b repeated that in R24 (`runs/r24_clean_final.rst`).

The late-kit ECO (R23, `runs/r23_clean_and_edges.rst`; R22 in
`runs/r22_eco.rst`) replaces all 263 banned cells of the frozen build and then
runs the repair engine on its own routed result. Its rounds take the guides
of their changed nets from a global route with no rip-up round among the held
wires (`flow/eco_guides.tcl`, R22), which took the first round from -170.2
ps at SS (R21) to -77.6 ps. In R22 that round's held route was still left
with markers on M3 at the top edge of a frame store SRAM, where an M2-to-M3
via on the first M2 track above the macro comes 13 nm from its obstruction,
and its last route, which holds nothing, moved the wires of 106 nets that no
edit touched. Since R23 the held database blocks that track along every
macro's top and bottom edges (`scripts/macro_edge_blocks.py`): the first
round ends its held route in three attempts, and no ECO round changes a wire
of a net it did not touch. The rounds read -75.3, -43.5, -17.0, -5.5, -11.3
and +6.8 ps of setup at SS. The first sign-off of that build failed `lvs` and
`routing` on one M2 short that the router had not reported, a via of a
routed net at a changed cell's pin on a held net's wire, as in R22. The
mending round now finds every short by overlapping shapes
(`scripts/find_shorts.py`) and routes its nets again. `make eco-signoff-run
SIGNOFF_ARGS=--record` at a565d2b gives SIGNOFF OPEN for `dse_eco` with 28
checks passed: setup +6.8 ps at SS, hold +5.1 ps at FF, no slew pin over,
2.04% of the frozen cells changed. The one open item is the `banned_cells`
goal, which sign-off measures no figure for; `make eco-banned` stands in.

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
  in `func` and `shift` (R23, on R21's frozen build): setup +6.8 ps at SS,
  hold +5.1 ps at FF, no pin over the slew limit, with 2.04% of the frozen
  cells changed. The ECO's rounds took it there from -75.3 ps after its first
  round: the detoured nets routed again on their own, threshold swaps, sizing,
  hold repair, and buffers ahead of the far loads of long nets. R22's build
  (+5.0 ps) needed one clock leaf buffer taken to its RVT twin
  (`flow/eco_skew.tcl`) for its last endpoint; R23's had none below the
  stage's margin.
- Every round of the ECO keeps the wires of the nets it does not touch (R23):
  with M2 blockages along the macro edges in the held database
  (`scripts/macro_edge_blocks.py`), the first round's held route ends in
  three attempts (56, 3 and 0 markers) with no route that holds nothing, and
  `make eco-round-wires` passes (0 untouched nets changed, from 106 in R22),
  as do the wire checks of the six later rounds.
- Both builds from a clean checkout (R24): a fresh clone of 182793b ran `make
  signoff` with an empty build folder and home folder, and rebuilt R21's
  frozen build (1 h 30 min) and R23's ECO build (1 h 28 min more), each final
  netlist and DEF byte for byte, the ECO's SPEF apart from its date and its
  GDS apart from its time stamps. It ended with `26 passed, 2 failed`, the
  two own clock checks (`runs/r24_clean_final.rst`). R23's clean checkout of
  36976a3 had rebuilt R21's and R22's builds the same way.
- The ECO's first round no longer sends its changed nets on detours: their
  guides come from a global route with no rip-up round among the held wires
  (`flow/eco_guides.tcl`). On the same 1,846 nets that gave 25,022 um of
  guides against 31,407 um, 3 nets more than 20 um longer than with no other
  wire present against 100, and -77.6 ps at SS once routed against -170.2 ps.
- The ECO change report (`runs/r23_eco_changes.rst`, from `make
  eco-report`): 1,371 of the frozen build's 67,162 cells changed (2.04%
  against the limit of 10%): 820 for the 263 banned cells of 15 masters,
  419 for setup, 40 for hold, 87 for slew and capacitance, 3 on clock nets
  and 2 others. No banned cell is left (`make eco-banned`).
- Sign-off of the ECO build (R23, `make eco-signoff-run
  SIGNOFF_ARGS=--record` at a565d2b): 28 checks pass, `lvs`, `routing`,
  `drc`, `equiv` and `rtl` among them. The `rtl` check, which could not pair
  19 registers of R19's ECO netlist, passes since R22, so its `tool:` row is
  gone.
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
  pass on R21's frozen build and on R23's ECO build).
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
- The parser's register groups (both builds) spread up to 142.2 um against the 64 um that
  the plan derives (`make check-parser-span` fails). Register boxes held
  through placement pass the check at placement (R20,
  `flow/trials/parser_boxes`: widest group 52.8 um, setup at placement -96.0
  against -152.4 ps, at global route -89.0 against -70.5 ps worst and -1,158
  against -1,642 ps total). Taken through every stage of the flow in a
  trial (R24, `flow/trials/parser_boxes/flow.patch`), the boxed block ends
  with setup -72.3 ps at SS (`u_parser/sum_hold[19]`), sign-off's port skew
  64.0 ps against 50, and 442.5 ps of insertion and 150.0 ps of skew at SS,
  so sign-off's slack and clocks checks fail (`runs/r24_clean_final.rst`).
  That is the third attempt to miss after R10's region and R20's boxes
  judged at global route, and the boxes stay out of the flow.
- The ECO build's sign-off is OPEN (R23, 28 checks passed) on the
  banned-cell goal alone, since sign-off measures no `banned_cells` figure (a
  `tool:` row in `signoff/pending`, signoff 1.6d, tried again in R23 and
  R24).
  `scripts/banned_cells.py` stands in (`make eco-banned` finds none on the
  ECO build, and `make eco-banned-fails` on the frozen build fails as it
  must). Its release run (`--release`, which may leave nothing open)
  therefore gives SIGNOFF FAIL.
- Release runs: the frozen build's gives SIGNOFF PASS with 29 checks passed
  (R19 at c9a54dd, R20 in the clean checkout of 9048c47, R21 at 62cede0, R22
  at 8cf48ad, R23 in the clean checkout of 36976a3 and R24 in the clean
  checkout of 182793b). The ECO build's gives SIGNOFF FAIL with 29 passed
  (R22's build at ebdb84d and again in the clean checkout of 36976a3, R23's
  build at a565d2b and again in the clean checkout of 182793b in R24),
  failing only the banned-cell goal, the `tool:` row, which a release run
  may not leave open.
- The ECO's clock tree misses the own check as the frozen build's does:
  422.7 ps of insertion at SS, 351.8 ps at TT and 102.5 ps of skew at SS with
  the updated rules (`make eco-clock-check`, R23), 23.3 ps more insertion
  than the frozen build's. R22's build, whose first round had moved 21 clock
  nets, read 428.1 ps and 106.6 ps.
- The held route has twice laid a short that the router did not report, a
  via of a routed net at a changed cell's pin on a held net's M2 wire (R22:
  `u_parser/u_block_sum/_0431_` on `u_inserter/net6323`; R23:
  `u_parser/_08334_` on `u_parser/w0[159]`, from the first round). Sign-off's
  `lvs` and `routing` checks found both. The mending round
  (`flow/eco_mend.tcl`) now lists the nets of every overlap of two signal
  nets' shapes on one layer (`scripts/find_shorts.py`) and routes them
  again, and sign-off passes on its result. The cause in the router is not
  known, and the mending round runs only after every other round. On an
  input without a short it now routes nothing and changes nothing (since
  fb0bcba; R23's trial on R22's final ECO database had stopped with
  DRT-0626).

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
  attempt's clean wires (`flow/eco_drive.tcl`), and take their guides from a
  global route with no rip-up round (`flow/eco_guides.tcl`), which leaves the
  overflow among the held wires to the detailed route. The frozen build's
  rounds still use the engine's global route with 50 rip-up rounds.
- The logs of R22's and R23's ECO rounds print `0 um of guide boxes`, since
  `flow/eco_guides.tcl` then counted only guides without a via layer and
  every guide has one; the guide lengths in `runs/r22_eco.rst` were read
  from the round's database outside the flow. Since 182793b the line counts
  every guide less its one-cell width (25,022 um for the first round's 1,846
  nets in R24).
- The M2 blockages along the macro edges (`scripts/macro_edge_blocks.py`)
  take the first M2 track above and below each macro from every net that a
  held route lays, on the strength of R22's markers at one SRAM's top edge;
  the frozen build's rounds, which do not use them, pass sign-off without.
- The clock leaf swap (`flow/eco_skew.tcl`) judges a swap by the worst setup
  slack at SS and the worst hold slack at FF only, with TT and the other
  corners left to sign-off, and it delays every register on the leaf, not
  just the failing one.
- `flow/eco_drive.tcl` repeats the engine's runner of phases, since a change
  to `flow/eco_round.tcl` would rebuild the signed-off frozen stages. For the
  same reason `flow/eco_guides.tcl` repeats the net-list reading of
  `flow/eco_regroute.tcl`, and `flow/eco_skew.tcl` the timing set-up of
  `flow/eco_swap.tcl`, which the frozen build's last stage runs.
- The ECO's slew round places its buffer halfway between a net's driver and
  the centre of its failing loads, by rule, and the threshold-swap stage
  swaps whole worst paths to SLVT, with a hold check at FF only.
- The last-fixes stage finds hold buffers by the repair's instance names
  (`hold` and a number) and judges their delay by a fixed bound of 15 ps at
  FF, not by the path.
- SRAM timing and power rest on typical-only views with a doubled derate, so
  every figure that touches a macro is an estimate.

## Targets and measured results

| target | limit | frozen build (R21, e84dc0d, on R17's detailed route; rebuilt from clean checkouts of 36976a3 in R23 and 182793b in R24) | ECO build (R23, a565d2b, on R21's final database; rebuilt from a clean checkout of 182793b in R24) | state |
|---|---|---|---|---|
| core clock `clk` | 1.0 GHz at SS with OCV, 30 ps setup and 8 ps hold uncertainty | setup +1.0 ps at SS, +123.7 at TT, +171.5 at FF; hold +23.2 ps at SS, +12.2 at TT, +5.0 at FF | setup +6.8 ps at SS, +110.3 at TT, +158.4 at FF; hold +19.4 ps at SS, +9.8 at TT, +5.1 at FF | met |
| ring clock `ring_clk` | 200 MHz, 150 ps setup uncertainty | met at every corner | met at every corner | met |
| ports (frame in 400 ps, frame out 450 ps, source guard 550 ps, ring 2.5 ns) | met at every corner | met at every corner (sign-off's slack check, every port budget) | met at every corner (sign-off's slack check, every port budget) | met |
| modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF; shift setup +110.1 ps at SS | both timed at SS, TT and FF; shift setup +138.5 ps at SS | met |
| clock insertion (own check) | at most 350 ps | 399.4 ps at SS, 332.0 at TT, 299.1 at FF (extracted) | 422.7 ps at SS, 351.8 at TT, 317.3 at FF (updated rules) | open |
| clock skew (own check) | at most 80 ps | 97.4 ps at SS, 90.4 at TT, 88.3 at FF | 102.5 ps at SS, 95.0 at TT, 92.8 at FF | open |
| port registers near the mean arrival | within 50 ps | 38.4 ps | 38.5 ps | met |
| slew and capacitance | Liberty's limits | no pin over at any corner | no pin over at any corner | met |
| routing and DRC | no marker | 0 router markers, DRC clean | 0 router markers, DRC clean | met |
| LVS, equivalence, RTL match | pass | pass | pass (the RTL match holds 20 of 30,738 compare points on 20,000 random cycles, not by proof) | met |
| static IR drop | at most 2% per rail | 1.91% (13.4 mV) on the worse rail | 1.95% (13.6 mV) | met |
| outline | die 1.6:1, 52% at the start | die 235.008 x 146.88 um (34,518 um2), core 230.688 x 142.56 um, 52.3% at the start, 59.3% final | same outline (sign-off's frozen check) | met |
| lookup latency and throughput | at most 6 cycles, at least 875 per 1,000 | 6 cycles, 969 per 1,000 | same RTL | met |
| SLVT share | at most 32% of cells | 18.0% of 67,162 cells (plan check on the final database) | 18.7% of 67,588 cells | met |
| cells | about 50,000 | 53,850 at synthesis, 67,162 placed | 67,588 placed (frozen 67,162 + 689 - 263) | |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, supply pins on M9 | same | met |
| power | (figure only) | 94.2 mW on the workload run (76.3 mW in the SRAMs, 6.9 mW clock) | 94.7 mW (76.4 mW in the SRAMs, 7.1 mW clock) | |
| ECO: banned cells | none | 263 in the frozen build (15 masters) | none (`scripts/banned_cells.py`, every Vt; sign-off measures no such figure) | met, not judged by sign-off |
| ECO: changed instances | at most 10% | | 1,371 of 67,162, 2.04% by sign-off's `eco_changed_percent` goal (689 added, 263 removed, 419 resized) | met |

The sign-off runs behind the table, all from the project root: for the
frozen build `signoff run signoff/dse.toml -j 6 --record`, run by `make
signoff SIGNOFF_ARGS=--record` at e84dc0d in R21 (SIGNOFF PASS, 28 checks
passed) and again at 8cf48ad in R22 (the same result and figures), and
`--release -j 4` with its own `--out` at 8cf48ad in R22 (SIGNOFF PASS, 29
passed); for the ECO build, `signoff run signoff/dse_eco.toml -j 6
--record`, run by `make eco-signoff-run SIGNOFF_ARGS=--record` at a565d2b in
R23 (SIGNOFF OPEN, 28 passed; open goals, the `tool:` row of the banned-cell
figure). `runs/signoff.csv` holds both runs' recorded figures. In R23 the
clean checkout of 36976a3 gave the frozen build's SIGNOFF PASS (29 passed,
the `record` check among them) and a release run beside it the same. In R24
`make signoff` in a clean checkout of 182793b gave the same figures for both
builds (frozen SIGNOFF PASS, 29 passed; ECO SIGNOFF OPEN, 29 passed, open
goals), and release runs of both with their own `--out` gave SIGNOFF PASS
(29 passed) and SIGNOFF FAIL (29 passed, failed goals). The own clock
checks are `make clock-check` and `make eco-clock-check`.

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
| `make eco-kit` | the late-kit ECO from the frozen final database into `build/dse_eco`: the ECO round, the last fixes, the closing round, a second pass of both, the slew round, the threshold swaps, the mending round and the clock leaf swaps, then final views and GDS |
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
steps. In R23 the ECO's first round took 37 minutes with its three held
attempts (R22: 68, with the route that holds nothing), its later rounds 1 to
31 minutes each, and the whole ECO 2 h 8 min, 25 minutes of it paused for
memory beside the clean checkout's run. R13 is such a run from a clean
checkout at 9c25f81, R20 one of the frozen half, and R23 one of both builds
at 36976a3 (4 h 18 min with both sign-offs and all steps, beside R23's ECO
build), and R24 one of both builds at 182793b (3 h 36 min, beside a
placement trial). R15 to R17 and R21 were built by `make` in a clone whose build
folder began as a copy of an earlier build, so they rebuilt only the stages
that changed; R22's and R23's ECO by `make` in a clone that held a copy of
R21's build (the commits are in the records). A
detailed route that holds nothing takes 24 GB of the machine's 47, the ECO
round's held route about 20 GB at 6 router rounds, and each sign-off run up
to 9 GB, so no more than one sign-off should run beside a detailed route,
and never two detailed routes at once unless something pauses one when
memory runs short (the clean run's was killed so in R20; in R23 two ran
side by side under such watchers). A paused route keeps its memory: in R24
a trial's detailed route beside the clean run's was paused and then killed
by the kernel twice, as its raised OOM score meant it to be, and was run
again at 4 threads once the clean run's route had ended. The
thread count is part of every stage's key, so `make THREADS=4` on a built
folder rebuilds the stages from synthesis on; in R22 a step started that way
was stopped during the frozen build's repair round, and the folder was put
back from the copy of R21's build, whose keys at 8 threads match the ones
that `make` computes.
`build/` is scratch, and a fresh checkout starts it empty.
