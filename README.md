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

![placed layout](runs/placed.png)

The design is **not signed off**. The RTL, its testbench, the constraints and the
flow through detailed placement are in place and pass their checks; the clock
tree, routing, GDS, the whole sign-off run, RTL freeze and the late-kit ECO are
still open. The figures below come from the CI run of commit 533af26 (run R03
in `runs/`), unless the table names another run.

### Closed

- Interface specification, plan, integration notes and review table (`doc/`).
- Murphi models of the binding-table protocol, with seven findings applied to the
  learner (`model/`, `doc/protocol_model.rst`).
- Full-size RTL with STASH_DEPTH 4, set from the first synthesis count (R01).
- Self-checking testbench with a reference model: all twelve runs pass under
  `signoff run --only lock,design,bench` in about 30 s; coverage and the mutant
  bars pass (R04).
- The four-state reset check (Icarus) and the scan shift simulation through all
  nine chains of the placed netlist, both in CI and each seen to fail on a bad
  input (R05).
- Constraints for `func` and `shift`, and the flow through detailed placement:
  placed setup slack +1.8 ps at SS with ideal clocks, no unconstrained endpoint,
  `signoff run --early` passes in both modes, the floorplan and scan plan check
  passes (R03).

### Open

- The back end. `flow/cts.tcl` builds the planned tree (own trunk from the
  southwest corner to a central tap, fixed depth below it) and `flow/route.tcl`
  routes globally with no overflow, but only a first pass on an older placement
  has run (R06): insertion is 411 ps against 350, and setup is -200 ps at global
  route. Detailed routing, fill, GDS and `signoff run signoff/dse.toml` on the
  routed block have not completed. Every check that needs them stands in
  `signoff/pending`.
- The project's clock insertion and skew check (`scripts/clock_check.tcl`) has
  run on the tree with placement estimates only, and the scan shift simulation
  on the placed netlist only (R05).
- RTL freeze, the late-kit ECO and the hand-off views (GDS, LEF, Liberty,
  netlist, SPEF, SDC).

### Known weaknesses

- Three mutants survive the testbench (R04). One changes no output in any run.
  The other two act only where the interface leaves the outcome free or on the
  cuckoo path, which the interface does not define.
- The testbench notices a refused learn only when a later frame leaves or after
  2,000 quiet cycles, so a sequence that waits for a refused frame fails.
- The `table_full` run fills one bucket pair, so the table occupancy at the
  first parked entry is not measured.
- The frame rate is 24.7 cycles for an 11-beat ACK against the plan's 20,
  measured on a unit bench of the frame path with a learner that answers at
  once; no committed run measures it.
- The placed slack of the checksum sums in `u_parser` and `u_rx` is under 5 ps
  with ideal clocks.
- The message model admits more interleavings than the learner produces; the
  bound on a kick that waits for a free entry is checked in the model only.


## Targets and measured results

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock `clk` | 1.0 GHz at SS with OCV, 30 ps setup and 8 ps hold uncertainty | setup WNS +1.8 ps, TNS 0, ideal clocks; hold not measured | R03 | met at placement only |
| ring clock `ring_clk` | 200 MHz, 150 ps setup uncertainty | setup WNS +4,150 ps | R03 | met at placement only |
| frame in, west | 400 ps | +136.4 ps in, +403.0 ps out | R03 | met at placement only |
| frame out, east | 450 ps | +139.8 ps in, +314.0 ps out | R03 | met at placement only |
| source guard, north | 550 ps | +335.7 ps in, +182.4 ps out | R03 | met at placement only |
| register ring, south | 2.5 ns | over +2,000 ps | R03 | met at placement only |
| modes | `func`, and `shift` at 100 MHz | sdc, constrained and exceptions pass in both (`--early`) | R03 | constraints only |
| clock insertion and skew | at most 350 ps and 80 ps | 411.3 ps and 78.2 ps at SS, placement estimates, on the older R02 placement | R06 | insertion open |
| lookup latency | at most 6 cycles | 6 (`FIGURE lookup_latency_cycles`) | workload run, 533af26 | met |
| lookup throughput | at least 875 per 1,000 | 969 (`FIGURE lookup_permille`) | workload run, 533af26 | met |
| SLVT share | at most 32% of cells | 21% at synthesis, 16% after placement | R03 | met at placement only |
| outline | 1.6:1, 52% at the start | 228.096 x 142.56 um core (1.600:1), 52.6% | R03 | met |
| cells | about 50,000 | 53,230 at synthesis, 60,322 placed instances with taps | R03 | |
| layers | signals M1 to M7, M8 and M9 power only | grid to M9 with supply pins on M9; no routing yet | R03 | open |
| static IR drop | at most 2% per rail | not measured | | open |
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
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS (the back end is still in development) |
| `scripts/` | the project's own checks (floorplan and scan plan, four-state reset, scan shift) and the stage keys |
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
| `make model` | the protocol models (outside CI) |

The back-end targets (`make cts`, `make route`, `make final`, `make signoff-full`,
in `flow/backend.mk`) are written but have not yet run end to end, and
`make signoff`, which is to rebuild everything from a clean checkout and run the
whole sign-off, is still open. `build/` is scratch; a fresh checkout starts it empty.
