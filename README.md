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

The design is **not signed off**. It has been taken through the whole flow to a
routed GDS, and `signoff run signoff/dse.toml` has run on it in both modes at SS,
TT and FF (run R09). The misses that remain are listed below and in
`signoff/pending`, each with its figure. The RTL is frozen at commit 497d114:
later RTL changes need a reason from a report, a review or a failing test.
Figures come from run R09 (`make final` and `make signoff` at commit ab5d199,
8 threads), unless the table names another run.

### Closed

- Interface specification, plan, integration notes and review table (`doc/`).
- Murphi models of the binding-table protocol, with seven findings applied to the
  learner (`model/`, `doc/protocol_model.rst`).
- Full-size RTL with STASH_DEPTH 4, set from the first synthesis count (R01),
  frozen at 497d114.
- Self-checking testbench with a reference model: all twelve runs pass on the
  RTL, and on the synthesized and final netlists (gatesim); coverage and the
  mutant bars pass (R04, R09).
- Constraints for `func` and `shift`; sdc, constrained, exceptions, clocks,
  corners and parasitics pass on the routed block.
- The flow from synthesis to GDS as keyed `make` stages, with the planned clock
  tree (own trunk from the southwest corner, fixed depth), fill and the final
  views (R07 to R09).
- On the routed block: equivalence with the synthesized netlist, the RTL
  check, structure, crossings, placement, macros, grid, LVS, power and static IR
  drop pass.
- The project's own checks: four-state reset check, scan shift through all nine
  chains of the placed and of the final netlist, the floorplan and scan plan
  check (now with the SLVT share) on the placed and the final database, and the
  clock insertion and skew check at SS, TT and FF, each seen to fail on a bad
  input (R05, R09).

### Open

- Setup at SS in `func`: -58.8 ps on 76 endpoints, in the offset loop and
  checksum sums of `u_parser` (R09). The window registers spread from x = 3 to
  133 um, and the routed wires came out much longer than the estimates.
- Slew: 239 pins over the 320 ps limit at SS, all in `u_parser`, and one pin
  0.1 fF over its capacitance limit at TT and FF (R09).
- Clock tree: insertion 381.0 ps and skew 104.1 ps at SS against 350 and 80
  (extracted, R09), and one port register of `u_parser` 68.5 ps after the mean
  arrival against sign-off's 50. The tree's estimate was 15 to 25 ps optimistic
  and the spread gates of `u_parser` are the latest.
- Routing: two Metal Spacing markers where each pair of narrow SRAMs is stacked
  without a gap (R08, R09). The fix is a gap in the floorplan.
- A post-route repair stage was tried and taken out: it had to route the whole
  block again and left setup, hold and slew worse (R09).
- The late-kit ECO and the hand-off views (LEF, Liberty, SPEF and SDC beside the
  GDS and netlist that the flow writes).
- Every open item stands in `signoff/pending` with its figure.

### Known weaknesses

- Three mutants survive the testbench (R04, and again in the R09 run). One
  changes no output in any run. The other two act only where the interface
  leaves the outcome free or on the cuckoo path, which the interface does not
  define, so no test derived from the specification tells them apart.
- The testbench notices a refused learn only when a later frame leaves or after
  2,000 quiet cycles, so a sequence that waits for a refused frame fails.
- The `table_full` run fills one bucket pair, so the table occupancy at the
  first parked entry is not measured.
- The frame rate is 24.7 cycles for an 11-beat ACK against the plan's 20,
  measured on a unit bench of the frame path with a learner that answers at
  once; no committed run measures it.
- The clock tree's placement estimate puts every clock wire on M5 and was 15
  to 25 ps optimistic against the extracted tree (R08, R09).
- Registers of `u_learner`, `u_parser` and the table spread across most of the
  die's width, so their clock gates drive long branches (R07, R09).
- The message model admits more interleavings than the learner produces; the
  bound on a kick that waits for a free entry is checked in the model only.
- SRAM timing and power rest on typical-only views with a doubled derate, so
  every figure that touches a macro is an estimate.


## Targets and measured results

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock `clk` | 1.0 GHz at SS with OCV, 30 ps setup and 8 ps hold uncertainty | setup WNS -58.8 ps, TNS -2,421 ps (76 of 20,702 endpoints) at SS; hold +4.1 ps, met in both modes at SS, TT and FF | R09 | setup open |
| ring clock `ring_clk` | 200 MHz, 150 ps setup uncertainty | setup WNS over +2,000 ps; hold +14.9 ps at FF | R09 | met |
| frame in, west | 400 ps | +2.1 ps in, +388.4 ps out | R09 | met |
| frame out, east | 450 ps | +78.2 ps in, +302.6 ps out | R09 | met |
| source guard, north | 550 ps | +147.4 ps in, +106.4 ps out | R09 | met |
| register ring, south | 2.5 ns | over +2,000 ps | R09 | met |
| modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF; sdc, constrained, exceptions and corners pass | R09 | met |
| clock insertion and skew | at most 350 ps and 80 ps | 381.0 ps and 104.1 ps at SS, 318.1 and 98.9 at TT, 287.5 and 98.7 at FF, extracted | R09 | open |
| port registers near the mean arrival | within 50 ps (sign-off's clocks check) | `u_parser/w1[7]` 68.5 ps after the mean, 1 of 1,128 port registers | R09 | open |
| slew and capacitance | Liberty's limits | 239 pins over 320 ps at SS, all in `u_parser`; one pin 0.1 fF over at TT and FF | R09 | open |
| routing and DRC | no router marker, no DRC class beyond a stock block's | 2 Metal Spacing markers at the stacked narrow SRAMs; DRC deck clean | R09 | routing open |
| LVS, equivalence, RTL match | pass | pass (SRAMs as black boxes, no device extraction on ASAP7) | R09 | met |
| lookup latency | at most 6 cycles | 6 (`FIGURE lookup_latency_cycles`) | R09 | met |
| lookup throughput | at least 875 per 1,000 | 969 (`FIGURE lookup_permille`) | R09 | met |
| SLVT share | at most 32% of cells | 16.9% of the 64,520 standard cells of the final database | R09 | met |
| outline | 1.6:1, 52% at the start | 228.096 x 142.56 um core (1.600:1), 52.6% at the start, 59% final | R09 | met |
| cells | about 50,000 | 53,225 at synthesis, 64,520 standard cells in the final database without fillers | R09 | |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, grid to M9 with supply pins on M9 | R09 | met |
| power | (figure only) | 93.7 mW on the workload run, SRAMs as their Liberty states | R09 | |
| static IR drop | at most 2% per rail | passes sign-off's ir check | R09 | met |
| ECO | no banned cell, at most 10% of instances changed | not started | | open |


## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the design, one module per file; `dse_pkg.sv` holds the sizes, layouts and hashes |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell (never synthesized) |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | test inputs written for this project (replayed sequences, a bad floorplan case) |
| `model/` | Murphi models of the binding-table protocol (`make model`) |
| `constraints/` | the SDC, by mode (`func`, `shift`, and the flow's own reading) |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | the project's own checks (floorplan and scan plan, four-state reset, scan shift, clock insertion and skew) and the stage keys |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and scan plan check, the four-state reset check and the scan shift simulation |
| `make synth`, `make floorplan`, `make place` | the front end, each stage keyed on the content of its inputs |
| `make cts`, `make route`, `make final` | the back end: clock tree, global and detailed routing, fill, final views and GDS |
| `make signoff` | the whole flow to GDS, then the sign-off run and the project's own checks on the final block (outside CI) |
| `make model` | the protocol models (outside CI) |

`make signoff` builds the block from a clean checkout to GDS (about an hour and a
half on 8 threads, of which detailed routing takes about an hour) and then runs
`signoff run signoff/dse.toml`, the clock insertion and skew check at SS, TT and
FF and its bad case, the plan check on the final database, the scan shift on the
final netlist and its bad case, and the four-state reset check with its bad case.
It prints a count of passed and failed steps; at R09 it gave "signoff: 6
passed, 2 failed", the failures being the sign-off run and the clock check. The back-end stages are `make cts`,
`make route` and `make final`, in `flow/backend.mk`. `build/` is scratch; a fresh
checkout starts it empty.
