Design plan of the DHCP snooping engine
=======================================

The engine ``dse`` is one flat block on ASAP7, clocked at 1.0 GHz, with about
53,000 standard cells and ten SRAM macros. Frames pass through a double-buffered
store, where a parser walks their DHCP options and an inserter adds relay
information on the way out. A learner turns the server's answers into bindings
in a two-way cuckoo table, an aging sweep evicts expired leases, and a six-cycle
pipeline answers source-guard lookups from the data plane. Registers sit on a
daisy-chained ring in a clock domain of their own.

What is seen at the ports and registers is specified in *Interface of the DHCP
snooping engine*. This note covers how the block is built and how its sizes and
margins follow. The plan figures are kept, and measured figures are given
beside them where a run exists: the first flow synthesis at ``STASH_DEPTH`` 4
(commit 5e644da), the testbench, and the placed, routed and extracted block of
the runs named in each place (see the runs table). The macro timing and power
come from the kit's abstract fakeram models, which have a typical view only,
so figures built on them are estimates.

Units
-----

The measured counts are each module's own cells in the first flow synthesis,
with buffers and ties, and without the submodules listed on their own rows.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Unit
     - Job
     - Cells (plan)
     - Cells (synthesis)
   * - ``dse_rx``
     - ingress skid buffer, buffer ownership, frame length, one's-complement
       sum of the UDP part
     - 2,500
     - 4,317
   * - ``dse_frame_store``
     - two buffers of one ``fakeram7_64x256`` each, with write, walk and emit
       access
     - 1,500
     - 1,193
   * - ``dse_parser``
     - header decode, option walk at one TLV a cycle, field capture, forward,
       drop and learn decision
     - 9,000
     - 12,549
   * - ``dse_byte_sum``
     - carry-save sum of a beat's kept bytes, one in ``dse_rx`` and one in
       ``dse_parser``
     - (in those units)
     - 2 x 1,232
   * - ``dse_inserter``
     - option 82 or Relay-Forward build, byte rotator, length and checksum
       correction
     - 10,000
     - 11,060
   * - ``dse_tx``
     - egress register slice
     - 1,000
     - 2,444
   * - ``dse_lookup``
     - source-guard pipeline (capture, hash, hit vector, select, response)
     - 5,000
     - 1,402
   * - ``dse_table``
     - maintenance arbiter, operation register and the post-reset clear
     - 2,000
     - 721
   * - ``dse_table_way``
     - one way's two slot banks with their channel registers and compares
     - (in ``dse_table``)
     - 2 x 1,639
   * - ``dse_learner``
     - learn, renew and remove, cuckoo insertion, the stash
     - 8,000 at depth 8
     - 8,554 at depth 4
   * - ``dse_aging``
     - time base, sweep, eviction
     - 1,000
     - 862
   * - ``dse_regs``
     - configuration and counters in the core domain
     - 6,000
     - 3,776
   * - ``dse_ring_node``
     - ring node in ``ring_clk`` and the access handshake to ``dse_regs``
     - 1,500
     - 455
   * - wrappers
     - ``dse_sram_256x128``, ``dse_sram_256x32``, ``dse_sram_64x256``,
       ``dse_clock_gate``, ``dse_sync``, ``dse_reset_sync``
     - 500
     - 127
   * - top level
     - ``dse``
     -
     - 28
   * - total
     -
     - 48,000
     - 53,230

The plan put the stage 4 compares in ``dse_lookup``, and they are built in
``dse_table_way`` beside the macros. The frame path came out about 30% above
its estimate by about 40%, most of it in the parser, the byte summers and
the egress slice. The binding
cluster (table, learner, lookup, aging) carries the protocol and was written
first.

Frame path
----------

``dse_rx`` writes each frame into the free buffer at one beat a cycle, and
``s_axis_tready`` is low while neither buffer is free. The walk and the emit
share the single-port buffer that holds the frame while the other one fills.

- The parser streams the buffer's words in order into a two-word window and
  walks one option a cycle. It descends into IA_NA to reach IAADDR, and it
  accumulates the sum of the bytes ahead of the insertion point.
- The next-offset loop (offset, byte select, add) closes in one cycle and is
  kept free of other logic, because it sets the walk rate.
- The inserter emits the frame with option 82 before the End option, or
  wrapped in a Relay-Forward, and fixes the lengths and checksums. Its
  settings are latched when the walk starts.
- The byte rotator is split into two registered stages (whole words, then
  bytes) and is placed as a compact column, because it is bound by wire rather
  than gates.
- Every learn and remove is resolved before the frame's first beat leaves, so
  a frame may wait in its buffer for the learner.

The path takes one frame in the larger of its write time and its walk plus
emit time. The plan put an 11-beat DHCPv4 ACK at about 20 cycles. The ACK is
measured on the whole engine by the workload run of the testbench, and the
DISCOVER on the frame path alone, with frames sent back to back,
``m_axis_tready`` held high and a stand-in for the learner that answers every
learn at once.

.. list-table::
   :header-rows: 1

   * - Frame
     - Cycles per frame (plan)
     - Cycles per frame (measured)
     - First beat in to first beat out (cycles)
   * - DHCPv4 DISCOVER, 341 bytes (11 beats), with option 82 inserted
     - about 20
     - 26.5
     - 46
   * - DHCPv4 ACK, 332 bytes (11 beats), learn of a new key, whole engine
     - about 20
     - 48.2
     - 63

The extra cycles over the plan come from the walk and the emission, which
share the buffer's single port. A 146-byte DHCPv6 Reply (5 beats) is planned at
about 14 cycles and has not been measured. With the learner behind the frame
path, the whole engine takes 48.2 cycles per ACK, and the first ACK leaves 63
cycles after it entered (the workload run: 48 ACKs of new keys back to back
with a lookup offered every cycle, the first eight left out). The parser walks
the next frame only after the learn of the one ahead is resolved, and a learn
of a new key takes a table read and a write in two maintenance windows, so
about 24 cycles of learning are added to every ACK instead of overlapping the
next walk.

Binding table and lookup
------------------------

The table holds 1,024 bindings in 256 buckets of two ways with two slots each.
Each slot bank (way ``w``, slot ``s``) is one ``fakeram_256x128`` and one
``fakeram7_256x32``. The wide word holds everything a compare needs, so the
narrow word is used only for the address select and for aging. The bucket of
a key in way 0 is ``hash_way0`` and in way 1 ``hash_way1`` (``dse_pkg``), two
independent XOR folds of the key's bytes.

A request is accepted in cycle 0 and its response is driven in cycle 6.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Placed
   * - 1
     - key captured from the port, both hashes
     - north edge
   * - 2
     - key and bucket index registered beside each bank pair, address to the
       macros
     - channels
   * - 3
     - macro read, data registered beside the macro
     - channels
   * - 4
     - four 79-bit compares (valid and key) and the stash compare merged into
       one hit vector, registered together with the four slot addresses and
       the matching stash address
     - centre
   * - 5
     - address selected from the cycle 4 registers, stash first, with a removed
       stash entry masking the table hits, registered
     - north edge
   * - 6
     - ``sg_rsp_*`` driven from the cycle 5 flops
     - port

The addresses are registered with the hit vector in cycle 4 because the next
lookup overwrites the cycle 3 data registers one cycle later.

Maintenance (learner, aging and the clear) takes all four banks for one cycle.
The arbiter in ``dse_table`` offers maintenance one fixed cycle in every eight
(the cycle in which its three-bit phase count is 0). An operation owns the
table from its first grant until its requester drops its active flag, so a read
and the write that follows it are never split by the other requester, and the
two never interleave on a bucket. When the learner and aging both ask for a new
operation in the same window, they take turns. The one that did not start the
last operation goes first, so neither can starve the other.

``sg_req_ready`` is registered from the grant, so it is low only in the cycle
after a granted window. That is the one cycle whose lookup would meet the
maintenance access at the macros. A window that nobody takes leaves
``sg_req_ready`` high. The clear after a core reset ignores the arbiter and
writes one bucket address a cycle for 256 cycles.

Learner and stash
-----------------

The stash holds ``STASH_DEPTH`` entries (4, set from the first synthesis, see
*STASH_DEPTH*). Each entry is a key, an address, an expiry and the
never-expires bit of a ``binding_t`` from ``dse_pkg``, with a kick count, the
way its next kick comes from and a 78-bit comparator on the lookup path. It
holds learns that found both buckets full and entries displaced by a kick, at
most one entry per key. A stash hit wins over a table hit in a lookup. The
states are those of ``dse_learner``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - free
     - holds nothing
   * - pending
     - a learn of a new key or a kick victim, waiting for insertion, and
       also while its own insertion runs, up to the grant of its write
   * - retiring
     - written to the table, and kept for three cycles after the macro write
       for lookups that read the macros just before it, then freed
   * - parked
     - over the kick limit, waiting for an eviction to free a slot in one of
       its buckets
   * - removed
     - cleared by a remove or by a purge of the sweep while its table copy is
       invalidated. It matches lookups as a miss that wins over the table for
       three cycles after the macro write, then it is freed

Every entry that is not free counts in STATUS as in use, and parked entries
count again as parked. The learner is a single sequencer, so one operation
runs at a time. From idle it starts, in this order of priority, a purge asked
for by the sweep, the learn or remove of the waiting frame, and the insertion
of a pending entry (or of a parked entry after an eviction). The rules below
include the rule changes of the findings F1 to F6 of *Protocol model of the
binding table*.

#. A learn is first matched against the stash. A learn of a key held in a
   pending or parked entry updates that entry, is resolved at once and needs
   no table access. The key of a retiring entry, or of one freed since the
   match, is already in the table, so its learn goes on to the buckets and is
   written in place (rule 3). The learner runs one operation at a time, so a
   renewal never meets the write of its own entry (F4). An entry is freed
   only when the table holds its latest contents.
#. Otherwise both buckets are read, and the learn is matched against the stash
   again on the read data, because the operation ahead of it may have kicked
   that very key into the stash (F3).
#. A learn of a key found in the table is written in place and is resolved
   when the write is done. It never needs a stash entry, so a renewal is never
   refused. A learn of a new key whose buckets hold a free or expired slot is
   written there, way 0 first and then slot 0, and is resolved when the write
   is done.
#. A learn of a new key that finds both buckets full takes a stash entry when
   at least two are free, and is resolved then. With fewer than two free it is
   refused when every occupied entry is parked. Otherwise it waits, and the
   learner carries on with insertions until the stash changes.
#. Insertion reads both buckets and fills the slot with the same key, else
   the first free or expired slot, way 0 first and then slot 0. With both
   buckets full it moves the binding of one slot in the entry's kick way into
   a free entry before the write that overwrites it, and the victim later
   tries its other way. When no entry is free, the kick waits and the
   insertion is tried again later (F6). Only a victim takes the last free
   entry and no renewal makes an entry pending, so an entry is then retiring
   and the wait ends with its release. After ``KICK_LIMIT`` (8) kicks the
   entry in hand parks.
#. A victim whose key is already in the stash is dropped as the older copy.
   If that entry is retiring it goes back to pending.
#. A remove is matched against the stash by key and by one of its addresses,
   and the entry it matches is cleared in any state. When the table holds a
   copy of the key, that copy is invalidated whatever its address and the
   entry becomes removed in the cycle of that write (F2, F5). With no table
   copy the entry is freed at once. A remove that matches no stash entry
   invalidates the table copy whose address matches.
#. When the sweep finds an expired stash entry, the learner purges it with a
   read and a write of its own. The write invalidates any table copy of the
   key, and the entry becomes removed in the same cycle (F1). A purge that
   finds no table copy frees the entry at once.
#. After every eviction by the sweep, and after a purge that invalidated a
   table copy, the parked entries are tried again. A remove does not wake
   them.

One entry is always kept free for a victim, because a kick must place its
victim before the write and the entry being written is freed only three cycles
later. Parked entries can therefore fill every entry but that one, which is
the only state in which a new key is refused. The usable depth for learns is
``STASH_DEPTH - 1``, or three entries. The ``table_full`` run fills one bucket
pair and sees the first refusal at the eighth key of the pair, with three
parked entries ahead of it.

Aging
-----

The time base is a 16-bit count of ticks, advanced by a 36-bit prescaler. A
tick of 2^TICK_SHIFT seconds needs PRESCALE + 1 = 2^TICK_SHIFT x 10^9 cycles,
which for TICK_SHIFT 6 is 6.4 x 10^10 and just fits in 36 bits (6.87 x 10^10).
The reset value of PRESCALE gives a tick of 1 s.

A sweep step reads one bucket address in all four banks, and writes them back
in the next window only when a binding has expired. The write zeroes the wide
word of each expired slot, which clears its valid bit. The same step asks the learner to
check one stash entry, in order, and an expired entry is purged by the learner
as a read and a write of its own. SWEEP_RATE is at least 64 cycles (8 windows),
so the sweep takes at most two windows in eight, plus the purge of a stash
entry when one has expired.

A full sweep takes at most 256 x 65,535 cycles (16.8 ms), less than one tick at
any TICK_SHIFT, so one tick of margin below the half range of the time base is
enough and LEASE_CLAMP resets to 2^15 - 2 = 32,766 ticks. The longest lease
that fits is 32,766 ticks, so software picks the smallest TICK_SHIFT that
covers the longest finite lease it serves.

.. list-table::
   :header-rows: 1

   * - TICK_SHIFT
     - Tick
     - Longest lease
   * - 0
     - 1 s
     - 9.1 hours
   * - 3
     - 8 s
     - 3.0 days
   * - 5
     - 32 s
     - 12.1 days
   * - 6
     - 64 s
     - 24.3 days

Register ring
-------------

The ring node forwards words from ``ring_in`` to ``ring_out`` through two
stages. A command for this engine is carried to ``dse_regs`` by a four-phase
handshake on levels (``req`` from the node, ``ack`` from the core), both idle
at their reset value of 0. Each side passes the other's level through a
two-flop ``dse_sync`` and reads the held address and data only while the
synchronized level is high. The node opens a request only when its
synchronized ``ack`` is low. After a core reset the core acts on a request
only once it has seen ``req`` low.

We budget the access time as follows, in ``ring_clk`` cycles from the command
header entering the node.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - header and data word captured
     - 2
   * - ``req`` registered
     - 1
   * - core synchronizer (3 ns), register access and ``ack`` (2 ns)
     - 1
   * - node synchronizer on ``ack``
     - 3
   * - response header registered and driven
     - 1
   * - total, against 12 in the specification
     - 8
   * - measured, longest access in every testbench run
     - 7

The release of the handshake takes about four cycles after the response
leaves (``req`` low seen by the core within 4 ns, ``ack`` low seen by the node
within three cycles). The specification's spacing of eight cycles between a
response and the next command to the same engine leaves four cycles of margin.

Pipeline budget
---------------

A cycle at SS (0.63 V, 100 C) is 1,000 ps. After 30 ps of setup uncertainty,
about 50 ps of clock-to-output, 20 ps of setup and 5% OCV on the path, about
850 ps remain for logic and wire, roughly 25 gate levels with their wires. The
paths we expect to be hardest are below.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Path
     - Contents
     - Plan (ps)
   * - parser next-offset loop
     - 64:1 byte select, 11-bit add, back to the offset register
     - 450
   * - lookup cycle 2
     - key fan-out from chC to the three channels, up to 50 um
     - 250
   * - lookup cycle 3
     - macro clock-to-output (218 ps typical, 240 ps with the 10% derate of a
       typical-only view) and a short wire
     - 270
   * - lookup cycle 4
     - channel to centre wire, 79-bit compare, stash merge, address select of
       the matching stash entry
     - 550
   * - inserter rotator stage
     - 8:1 word or 4:1 byte select of 256 bits along the column
     - 400
   * - rx sum
     - sixteen 16-bit words reduced by carry-save, end-around carry
     - 500

The path the plan missed was the checksum sum of the frame path. At the first
placement the parser and ingress sums failed setup by 111 ps and 54 ps,
because the byte mask of a word was decoded in the same cycle as the sum. The
masks are now built a cycle ahead and registered (run record R02). After
placement with repair and ideal clocks, the worst ``clk`` path has 1.8 ps of
slack, from ``u_parser/state`` into the parser's byte sum. The clock tree and
the routed wires are expected to take it below zero, so repair after the clock
tree must recover it.

Routed, that path was the block's worst: -119.6 ps at SS in R11, on 14
endpoints of ``sum_hold``. It started at the parser's ``etype_seen``, whose
block select chose between the option 82 block and the frame word at the
input of the summer: 288 mux selects, spread over the summer's inputs, put
0.37 ns of select and wire in front of the 0.59 ns tree. The option 82 block
now has a summer of its own (``u_parser/u_block_sum``), fed from registers
that hold still during the walk, and the choice between the two sums is a
20-bit select in front of ``sum_hold``. The registers and the latency are the
same as before.

Every port is driven from or captured in a flop placed at its edge. Port
delays count from the mean clock arrival at the registers, and registers on
port paths must sit within 30 ps of that mean. That leaves the following
inside the block (plan figures, with 20 ps of setup or 50 ps of
clock-to-output). The slack columns are the worst setup slack of each port
group after placement, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Interface
     - Delay outside
     - Inputs (ps)
     - Outputs (ps)
     - Placed slack, inputs (ps)
     - Placed slack, outputs (ps)
   * - ``s_axis_*``
     - 400 ps
     - 520
     - 490
     - 136
     - 403
   * - ``m_axis_*``
     - 450 ps
     - 470
     - 440
     - 140
     - 314
   * - ``sg_*``
     - 550 ps
     - 370
     - 340
     - 336
     - 182
   * - ``ring_*``
     - 2.5 ns of 5 ns
     - 2,300
     - 2,270
     - 2,086
     - 2,190

Inputs have a minimum delay of 0, so hold at FF needs the capture register's
clock to stay near the mean. A few delay cells per input bit at most are
expected.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 18 14 42

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Word
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 1,404.5
     - [127] valid, [126:49] key, [48:0] address bits 63 to 15
   * - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - 351.1
     - [31:17] address bits 14 to 0, [16:1] expiry, [0] never-expires
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 1,556.1
     - one beat, byte 0 in [7:0], 64 words (2,048 bytes) per buffer

The ten macros take 10,134.6 um2. Each is single-port with no write mask, and
read data appears after the edge that samples the address. Every macro has
its signal pins on its west edge on M4, with the clock pin at the top of that
edge, and obstructs M1 to M4 only. The chip enables are held low while
``scan_en`` is high, inside the wrappers. The project keeps its own
simulation models of the three macros.

Sizes and margins
-----------------

Cell count and area
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - cells
     - 48,000 at ``STASH_DEPTH`` 8
     - 53,230 at ``STASH_DEPTH`` 4
   * - flops
     - about 8,000
     - 9,686 (``DFFHQNx1``, 2,820 um2)
   * - clock gates
     -
     - 71 (``ICGx1``)
   * - cell area
     - 6,200 um2
     - 6,972.2 um2
   * - cells per stash entry
     - about 500
     - about 980

- The plan counted the flops as ``SDFHx1`` (1.35 x 0.27 um, 0.36 um2).
  Synthesis maps them to ``DFFHQNx1`` (1.08 x 0.27 um, 0.29 um2), and the flow
  swaps them for their scan twins after the floorplan, which adds about
  700 um2 (see *Core size*).
- The cost of a stash entry comes from the two depths of the first synthesis
  (run record R01): 56,575 cells at depth 8 and 52,644 at depth 4, or about
  980 cells an entry, against the plan's 500. An entry holds 159 flops of
  binding, a 78-bit comparator on the lookup path, a second one for the
  learner's own compares and the input selects.

STASH_DEPTH
~~~~~~~~~~~

``STASH_DEPTH`` in ``dse_pkg`` is the sizing parameter, planned at 8 and
accepted from 4 to 16. After the first synthesis it was set to the depth that
brings the cell count nearest 50,000 (run record R01). Depth 8 gave 56,575
cells and depth 4 gave 52,644, so ``STASH_DEPTH`` is 4. The depth also sets the
occupancy at which a learn can be refused, because refusal needs
``STASH_DEPTH - 1`` parked entries, three at depth 4. The testbench passes at
depths 4, 8 and 16. At depth 4 the cycle 4 compare and the stash address
select are one multiplexer level shorter than planned.

Throughput and learn rate
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured (``workload`` run)
   * - lookups accepted of 1,000 offered, one a cycle
     - at least 875
     - 969
   * - lookup latency (cycles)
     - 6
     - 6

- Maintenance holds at most one cycle in eight, so with a request offered every
  cycle at least 7/8, or 875 in 1,000, are accepted. The workload run prints
  the accepted share as ``FIGURE lookup_permille`` and the longest latency as
  ``FIGURE lookup_latency_cycles``. Its window starts after the post-reset
  clear. The measured share is higher than the bound because only granted
  windows hold a lookup.
- A learn costs a read window and a write window, 16 cycles with no kick. A
  kick puts its victim into the stash before its write, which moves the write
  one window later, and the victim's own insertion is a new operation. With
  aging at its highest rate (two windows in eight) learning still gets six
  windows in eight, one learn per 21 cycles.
- A burst of Replies arrives at about one per 14 cycles (plan figure), faster
  than learns drain. The stash then fills and the frame path back-pressures
  ``s_axis``, so a learn is refused by table occupancy and never by the arrival
  rate. The ``table_full`` run sends 64 Replies back to back into an empty
  table and checks that every one leaves.
- With two ways, two slots a bucket and a kick limit of 8, the whole-table
  fill of the ``table_full`` run parks its first entry at 689 per mille of
  1,024 and refuses its first learn at 729 per mille. Over 24 key sets the
  first refusal came between 686 and 796 per mille, and the interface states
  that no learn of evenly spread keys is refused below 615 bindings.

Margins kept for the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's added capacitance (12% on M2 to M7) was measured on the routed R09
database, extracted again with the updated rules (``make kit``):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - R09 as extracted
     - with the updated rules
     - cost
   * - clock insertion
     - 381.0 ps
     - 396.5 ps
     - +15.5 ps
   * - clock skew
     - 104.1 ps
     - 112.2 ps
     - +8.1 ps
   * - setup WNS in ``func``
     - -58.8 ps
     - -117.6 ps
     - -58.8 ps
   * - setup TNS in ``func``
     - -2.42 ns
     - -8.22 ns
     -

On the closing run's frozen build (R13), the late-kit ECO's own extraction
with the updated rules read -94.9 ps of setup at SS against -41.0 ps with the
kit's rules (53.9 ps, close to R09's 58.8), on 93 endpoints against 14, and 143
slew pins against 80 (R14, before its edits). On R15's frozen build it read
-52.8 ps against -17.9 ps (34.9 ps), on 70 endpoints against 5, and 5 slew
pins against none, with hold at FF on -0.3 ps against +2.8 ps (R16, before its
edits). The signed-off frozen build R17 has +6.7 ps with the kit's rules and
reads -28.5 ps with the updated rules (R18, before its edits): 35.2 ps, so the
frozen build is still about 29 ps short of the room this section asks for.
R21's frozen build has +1.0 ps and reads -38.1 ps with the updated rules
(39.1 ps; the ECO round's extraction before its edits), about 34 ps short.
R29's frozen build has +3.4 ps and reads -28.1 ps with the updated rules
(31.5 ps; the ECO round's extraction before its edits), about 32 ps short.

- Clock: the frozen tree needs 15.5 ps of insertion and 8 ps of skew in hand,
  so at most 334 ps of insertion and 72 ps of skew at SS. R11 has 364.5 ps and
  69.3 ps.
- Setup: the wires cost the slowest paths about 59 ps at SS. A frozen build
  that ends with less than that needs repair in the ECO, whose changes count
  against the 10% limit. Threshold swaps and sizing repair a path without
  moving a wire, so the frozen build keeps its SLVT share well under the limit
  to leave them room.
- SLVT, at most 20% of cells in the frozen build against the limit of 32%. The
  placed build of R10 has 16.5%.
- Changed instances, at most 10% of the frozen build's placed cells (about
  6,500). A banned cell costs three or four changes: it is removed, and an
  ``AO31`` becomes an ``AND3`` and an ``OR2``, an ``AO33`` two ``AND3`` and an
  ``OR2``. R09 held 285 banned cells (``AO31``, ``AO32``, ``AO33``, ``OA31``
  and ``OA33``, no XOR or XNOR below x1), 889 changes before any repair, and
  the limit would be at risk from about 1,600 banned cells.

Routing the ECO's changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's own round routes again every net whose pins its edits changed and
keeps every other wire. Its incremental global route takes its capacities
from the routed wires as they stand when the round starts, and the round
destroys the changed nets' wires only after its edits, so their old wires
still block tracks while those very nets are routed again. On R15's frozen
database, with the nets of its 263 banned cells made to reroute, that gave
35,562 um of guides against 31,049 um with the wires destroyed first, and 45
nets more than 1.3 times longer than before against 23. The nets worst hit
are the long ones, which leave M6 for stairs on M2 to M5: ``net6770``, on the
worst path of R16 and R18, runs 116.7 um in the frozen build, almost all on
M6, and came out at 223.1 um in R16.

The ECO therefore runs the repair engine again on its routed result, each
time on that result's own extraction with the updated rules, in two passes of
the first two rounds below, then the slew round, and ends with threshold swaps
that need no routing (R18 and R19: -116.4, -44.2, -29.5, -8.6, -0.8 and +0.5 ps
at SS; R22 on R21's frozen build: -77.6, -34.3, -10.3, -13.8, -7.5, -6.9 and
-4.1 ps, then +5.0 ps after the clock leaf swap; R23, with the macro-edge
blockages of the held route: -75.3, -43.5, -17.0, -5.5, -11.3 and +6.8 ps,
with nothing left for the threshold or leaf swaps):

- The last fixes (``flow/eco_fix.tcl``) list the rerouted nets that came out
  more than 1.15 times their frozen length plus 5 um, or, for a net that the
  ECO made, twice its cells' half perimeter (``scripts/detoured_nets.py``),
  route them globally again in a session of their own without their old
  wires (``flow/eco_regroute.tcl``), and keep them dont-touch through the
  repairs: threshold swaps without pin swaps, the frozen build's hold-buffer
  trim and clock pads, and hold repair.
- The closing round (``flow/eco_close.tcl``; in the second pass
  ``flow/eco_last.tcl``, with the design repair ahead of it) runs the frozen
  build's closing round (``flow/close_round.tcl``) at a 30 ps setup margin.
  Each input pin of a path below the margin at SS whose wire delay exceeds
  40 ps gets a buffer halfway between the net's driver and the pin, on nets
  of at most 8 loads. Then the cells of the failing paths are sized, but no
  cell with a pin on a net whose cells span more than 50 um, since a resized
  cell's nets are routed again and long ones come back on detours, and hold
  is repaired. Buffering and buffer removal by the resizer stop with
  RSZ-0074 on a routed database, so sizing and placed buffers are the only
  structural moves there. The margin is above zero because the routed
  result reads below the round's estimate (R29: +18.4 ps judged, -3.9 ps
  routed).
- The slew round (``flow/eco_slew.tcl``) puts a buffer halfway between a
  long net's driver and the loads over the slew limit, which the design repair
  gives up on there (RSZ-0075), then runs the closing round's repairs.
- The threshold swaps (``flow/eco_swap.tcl``) take every cell on the paths
  within 5 ps of zero at SS to its SLVT twin, which keeps every wire.

- The threshold swaps also take the driver of every net with a pin within
  10 ps of the slew limit at SS to its SLVT twin, whose faster edge needs no
  new wire. The frozen build runs the same stage (``5_5_swap``, paths
  within 10 ps) after its closing round.
- The mending round (``flow/eco_mend.tcl``) routes again the nets of every
  short in its input (``scripts/find_shorts.py``: overlapping shapes of two
  signal nets on one layer, or of a net and a standard cell's obstruction or
  another net's pin on M2 and above). The held route laid one short that the router
  did not report in R22 and one in R23, which sign-off's ``lvs`` and
  ``routing`` checks found (see Routing the ECO's changed nets below).
- The clock leaf swaps (``flow/eco_skew.tcl``) take the clock leaf buffer
  ahead of each register still below 5 ps at SS to a slower threshold twin,
  which shares its outline and pins. The swap delays that register's capture
  clock and keeps every wire. It is kept only where the worst setup slack at
  SS rises and the worst hold slack at FF does not fall. In R22 it took
  ``clock_group_5_leaf_16`` to RVT, which moved ``u_parser/offset[10]`` from
  -4.1 to +7.9 ps, on a path that was SLVT throughout. The frozen build runs
  the same stage (``5_6_skew``) after its threshold swaps.
- The frozen build ends with its own mending round (``5_7_mend``,
  ``flow/mend_round.tcl``): the ECO's mending round, and a move of the clock
  pin of each register named in ``MEND_CLOCK_MOVES`` to the nearest leaf of
  the free tree clocked 20 to 45 ps earlier at SS, then hold repair. In R29
  the held route had kept a wire across the M2 shapes of a register that the
  closing round sized, and ``u_rx/s_axis_tready`` was clocked 52.0 ps after
  the port registers' mean at SS, which sign-off's clocks check allows to
  50.

Since R21 the engine, in the frozen build's repair round and last fixes and
in every round of the ECO, keeps every wire that its edits did not make
wrong:

- After the edits and the incremental global route, the nets that lost their
  wires although their pins did not change (the nets of threshold swaps, 665
  in R21's repair round) get their input wires back
  (``scripts/splice_nets.py``).
- The touched nets, and the detoured nets of the last fixes, are routed
  globally again in a session of their own, with the capacities of the wires
  that are left (``flow/eco_regroute.tcl``), so that their own old wires no
  longer block their tracks.
- The detailed route is held: every other routed net is made special, with
  its wire as special boxes and vias, and its guides, tracks and the stored
  pin access points are cleared (``scripts/hold_nets.py``). The router lays
  only the nets without wires, and their wires are copied back into the
  round's database (``scripts/splice_nets.py``).
- The router cannot move a held wire, so a marker between a held net and a
  routed one stays. The held route stops after 12 rounds, and the held nets
  left in markers lose their wires and are routed in a second attempt. In
  R21's repair round on R17's route, 4 markers were left after the first
  attempt. A data net and a clock leaf net
  (``u_table/u_way1/u_wide_gate/u_icg_leaf_2_clk``) were routed again, and the
  second attempt ended with none.

The ECO's rounds run the same phases through ``flow/eco_drive.tcl``, with one
change to the attempts. The engine's own drive starts each attempt again from
the edited database, which serves the frozen build's rounds of 68 and 17
nets. The ECO's first round routes 1,846 nets, and the first try of R21 was
too slow that way: 44 markers were left after 12 router rounds, which took
45 minutes and 38 GB. The 37 held nets in them were reopened, and the second
attempt again began at 3,798 violations. In the ECO, an attempt's wires that
are in no marker are copied into the next attempt's database. The next
attempt then routes only the nets that were in a marker, held or not. Each
attempt of the ECO stops after 12 router rounds (6 in the frozen build's
rounds). An attempt that would reopen the same
nets as the one before it also reopens the routed nets within 0.4 um of its
markers (``scripts/marker_neighbours.py``). Markers left after 6 attempts get
one route that holds nothing. In R21's and R22's ECO rounds on the new frozen
build, the markers that stayed lay on M3 at the top edge of the frame store
SRAM ``g_buffer[1]``: an M2-to-M3 via on the first M2 track above the macro,
whose M3 enclosure ends 13 nm from the macro's M3 obstruction, where the rule
asks for 18 nm. Reopening the nets within 2 um of them (201 nets) did not
converge, and new guides with rip-up rounds left one. Since R23 the held
database blocks that first M2 track, 0.036 um deep, along the top and bottom
edges of every macro (``scripts/macro_edge_blocks.py``). The blockages stay
in the held database, from which only the routed wires are copied. R23's
first ECO round then ended its held route in three attempts (56, 3 and 0
markers), with no route that holds nothing, and changed no wire of a net
it did not touch (``make eco-round-wires``).

The ECO's first round also routes again the nets beside new cells under
crowded M2. On R29's frozen build its markers lay in the channel between the
frame store SRAM ``g_buffer[1]`` and the table SRAMs above it, around three
``OA33x2`` cells of ``u_parser`` that the replacement split into two
``OR3x1`` and an ``AND2x2`` each. There held wires cover about a quarter of
M2 (0.06 in the open core) and M4 is close to full, so the new cells' pins
were reachable only through the few tracks left: 73 of the 81 markers after
10 router rounds lay between a routed net and a held one, and attempts that
reopened only the nets in markers ended with 128, 91, 101 and 167 markers.
``scripts/crowded_nets.py`` lists every signal net with a shape on M1 to M3
within 1 um of a new cell whose box, grown by that 1 um, has M2 covered to
0.24 or more; clock nets are left out. The round takes their wires off and
routes them with its own nets, and they count as routed by the round in
``make eco-round-wires`` and in the last fixes' detour check. In R30 that
was 25 of 655 new cells and 594 nets, and the held route ended in five
attempts (82, 8, 4, 4 and 0 markers) in 62 minutes, with no route that
holds nothing.

The ECO's rounds after the first run ``flow/eco_kit_drive.tcl``, the same
drive with one rule changed: when the route that holds nothing stops with
DRT-1231 on a pin without an access point, the nets of such pins lose their
wires and that route starts again, up to four times. That route lays out pin
access for every cell, and on R29's frozen build it stopped on the scan
input of ``u_ring_node/state[0]``, which no round had touched, after the
last fixes' held attempts had left one M6 short beside the top left corner
of the frame store SRAM ``g_buffer[1]``. There the held attempts do not
clear the marker: with 6 or 12 attempts one routed net met a different held
net in each, two of them in turn over the last eight, so no attempt repeated
the one before and no neighbour was reopened; and reopening the neighbours
within 0.4 um of the markers whenever a net came back made it worse (2
markers became 10 to 16 after two such attempts). The frozen build's rounds
and the ECO's first round keep ``flow/eco_drive.tcl``, so that their built
stages are not redone for a rule they did not need; the two files share most
of their lines until the frozen build is next rebuilt from its repair round.

The held route has twice laid a short that the router did not report: a
via of a routed net at a pin of a changed cell, on the M2 wire of a held net
(R22 and R23, one each). The ECO's mending round (``flow/eco_mend.tcl``,
stage ``5_10_mend``) lists the nets of every overlap of two signal nets'
shapes on one layer in its input (``scripts/find_shorts.py``) and routes
them again as regular nets. The frozen build's rounds have no such round;
their results pass sign-off's ``lvs`` and ``routing`` checks.

The nets to route again get their guides from ``flow/eco_guides.tcl`` in
the ECO, not from the engine's regroute phase. Among the held wires, the
engine's global route with its 50 rip-up rounds sent the touched nets of
R21's ECO round on long detours: 31,407 um of guides (each box less one
global cell) where the same nets take 24,305 um with no other wire present,
100 of them more than 20 um longer. ``u_learner/net20141``, 83 um in the
frozen build, got 270 um of guides and 249 um of wire. The round read
-170.2 ps of setup at SS once routed, against -1.9 ps from its edits. With
no rip-up round the nets take 25,022 um, 3 of them more than 20 um longer,
and a total overflow of 208 tracks, at most 2 on one edge, is left to the
held detailed route. R22's ECO round then read -77.6 ps at SS with 5 slew
pins, against -170.2 ps and 73, and -116.4 ps and 60 for R18's round with
the old engine. The frozen build's two rounds keep the engine's own global
route, since changing it would rebuild the signed-off stages.

On R17's route, that round changed no wire of a net it did not touch, where
the old engine changed 799 (``make round-wires``). The last fixes changed
none, where the old engine changed 26 (``make fix-wires``). The two rounds
took 24 and 8 minutes, where they took 33 and 29. The held route is first
tried in R20 (``flow/trials/held_route``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Uncertainty in ``func`` (setup, hold)
   * - ``clk``
     - southwest corner
     - 1.0 GHz
     - 100 MHz
     - 30 ps, 8 ps
   * - ``ring_clk``
     - south edge
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz
     - 150 ps, 8 ps

- In ``func``, ``test_mode`` and ``scan_en`` are 0.
- In ``shift``, both are 1, both clocks come from the tester, every clock gate
  is open and every port has a 4.0 ns budget, with 30 ps of setup
  uncertainty on both clocks. The chains never mix the two clocks, so the
  shift clocks need no phase relation.
- Crossings between ``clk`` and ``ring_clk`` pass only the handshake levels,
  ``core_busy`` and the held buses. They are bounded by ``set_max_delay`` of
  one core period with ``-ignore_clock_latency`` and have no hold check.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
in its own domain by ``dse_reset_sync`` (two flops) and used synchronously,
because no ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the
synchronizer is bypassed so that the tester controls the reset directly.
Datapath flops that their valid bits cover carry no reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum low
     - Set by
   * - ``rst_n``
     - 20 ns
     - synchronizer (3 cycles), lookup drain (6 cycles) and the ring node's
       view of ``core_busy`` (three ``ring_clk`` periods)
   * - ``ring_rst_n``
     - 20 ns
     - synchronizer (3 ``ring_clk`` cycles) and one cycle for the node's
       synchronous reset

The core reset is derived as follows.

- ``core_rst`` is asserted at most three cycles after the falling edge, and
  the synchronizer delays both edges alike, so its length matches the pin's
  to within a cycle.
- Accepted lookups keep their valid bits through the reset and leave as
  misses. ``core_rst`` must last at least six cycles, so that the last of them
  has read the macros and left the pipeline before the clear starts writing
  every cycle. That needs 7 ns at the pin.
- ``core_busy`` (one flop after ``core_rst``) is high from at most 4 ns after
  the falling edge. A 20 ns reset keeps it high for 16 ns within the reset
  alone, more than the 15 ns that the node's synchronizer needs, so the node
  sees a core reset without relying on the 256-cycle clear that follows.

The ring reset needs no margin for the core side. The core sees ``req`` fall
through its own synchronizer and ends the access, and the node opens no new
request until it sees ``ack`` low. Neither reset waits on the other, so the two
may be applied together or overlapped in any way with the same minimum lengths.

After ``core_rst`` ends, the clear writes all 256 bucket addresses in 256
cycles while ``clearing`` is high. ``sg_req_ready`` rises in the cycle after
the clear ends. ``s_axis_tready`` rises two cycles later, because the frame
path's enable is registered once from ``clearing`` and ``s_axis_tready`` is
registered again behind it. The node stops answering ERROR once it sees
``core_busy`` low.

DFT
---

- Full scan. The flow swaps each flop for its scan twin after the floorplan
  and stitches the chains by location after global placement, chains 0 to 7
  in ``clk`` and chain 8 in ``ring_clk``.
- The placed build has 9,686 scan flops. The eight ``clk`` chains hold 1,194
  to 1,196 flops each (about 1,194), and the ring chain 131. One load takes
  1,196 shift cycles, or 12 us at 100 MHz. The plan expected about 7,800 flops
  in ``clk`` and 200 in the ring chain.
- ``SDFH`` has only QN, so every stage inverts. The plan check of the placed
  database (``make check-plan``) traces every chain from its ``scan_in`` to
  its ``scan_out`` and fails on a flop without a scan twin or on no chain. No
  shift simulation of the netlist has been run yet.
- ``DFFHQx4`` has Q and no scan twin, so it is on the dont-use list of every
  flow stage. Synthesis maps every flop to ``DFFHQNx1``, whose twin is
  ``SDFHx1``, and the swap leaves no plain flop.
- Every register group with an enable is clocked through ``dse_clock_gate``
  (``ICGx1``, 71 in all). Its test enable is ``scan_en``, so every gate is open
  in shift and works normally in capture. Port registers are not gated.
- The SRAM chip enables are held low while ``scan_en`` is high, to avoid
  writing shift data into the table.
- Scan paths are flop to flop with no logic, so shift hold at FF depends on the
  tree's skew. A few hold buffers per chain are expected.

Floorplan
---------

Core size
~~~~~~~~~

The outline was fixed at RTL freeze. The die is 1.6:1, and its core holds the
first synthesis at 52% utilization, counting cells and macros.

- The first synthesis gives 6,972.2 um2 of cells and 10,134.6 um2 of macros,
  17,106.8 um2 in all, so the core needs 17,106.8 / 0.52 = 32,898 um2.
- The core height is a whole number of 2.16 um steps (eight rows and 45 M4
  tracks), so that macros set flush with the core edges stand on the track
  grid. 66 steps give 142.56 um.
- A margin of 2.16 um on every side keeps the pins clear of the end caps, so
  the die is 146.88 um tall, and 1.6 x 146.88 = 235.008 um wide.
- The core is then 230.688 x 142.56 um (4,272 sites by 528 rows, 32,886.9
  um2), and the starting utilization is 52.0%.
- The floorplan stage stops with an error if the core is under 140 um tall.
  The frame store, a narrow stack and their halos need 136.96 um, so below
  that no rows would be left between the two macro rows.

The plan check (``scripts/check_plan.py``) reads the die and core of the placed
database and fails when the die is off 1.6:1 by more than 0.005 or the starting
utilization is off 52% by more than half a point. The outline of R09
(232.416 x 146.88 um, built around a 1.6:1 core) is its failing case.

The utilization counts the flops as ``DFFHQNx1``. The scan swap adds about
700 um2, and taps, end caps and repair buffers add the rest.

Macro placement
~~~~~~~~~~~~~~~

.. code-block:: text

   north                     sg_* pins within 24 um of the centre
   +--------------------------------------------------------------------------+
   |      [W0S0 MY]ch0[W0S1 R0] [N0 MY]chC[N1 R0] [W1S0 MY]ch1[W1S1 R0]       |
   |                                                                          |
   |------------------------------ 28 rows -----------------------------------|
   |  [F0 MY]chF[F1 R0]                                                       |
   +--------------------------------------------------------------------------+
   clk at the southwest corner, ring, reset and test pins along the south edge

``flow/macros.tcl`` places the macros from their LEF sizes and fixes them.

.. list-table::
   :header-rows: 1
   :widths: 40 22 18 20

   * - Instance
     - Macro
     - Lower left (um)
     - Orientation
   * - ``u_table/u_way0/g_slot[0].u_wide`` (W0S0)
     - ``fakeram_256x128``
     - 40.138, 60.720
     - MY
   * - ``u_table/u_way0/g_slot[1].u_wide`` (W0S1)
     - ``fakeram_256x128``
     - 76.858, 60.720
     - R0
   * - ``u_table/u_way0/g_slot[0].u_narrow``
     - ``fakeram7_256x32``
     - 97.578, 102.720
     - MY
   * - ``u_table/u_way0/g_slot[1].u_narrow``
     - ``fakeram7_256x32``
     - 97.578, 58.560
     - MY
   * - ``u_table/u_way1/g_slot[0].u_narrow``
     - ``fakeram7_256x32``
     - 125.938, 102.720
     - R0
   * - ``u_table/u_way1/g_slot[1].u_narrow``
     - ``fakeram7_256x32``
     - 125.938, 58.560
     - R0
   * - ``u_table/u_way1/g_slot[0].u_wide`` (W1S0)
     - ``fakeram_256x128``
     - 138.298, 60.720
     - MY
   * - ``u_table/u_way1/g_slot[1].u_wide`` (W1S1)
     - ``fakeram_256x128``
     - 175.018, 60.720
     - R0
   * - ``u_frame_store/g_buffer[0].u_sram`` (F0)
     - ``fakeram7_64x256``
     - 26.160, 2.160
     - MY
   * - ``u_frame_store/g_buffer[1].u_sram`` (F1)
     - ``fakeram7_64x256``
     - 79.410, 2.160
     - R0

- The four wide macros and the two stacks of two narrow macros (N0 for way 0,
  N1 for way 1) form one row flush with the north edge of the core, centred
  on it. Way 0 is on the west and way 1 on the east.
- The two macros of a stack stand 2.16 um apart, so each stack is 86.16 um
  tall and ends 2.16 um below the wide macros. Abutted (R08, R09), the lowest
  pin of the upper macro lay 48 nm above the M4 blockage of the lower one,
  which left no room for the via and end-of-line spacing of its wire, and the
  router left two Metal Spacing markers there. One 2.16 um step clears both
  rules with room for a V4 and keeps both macros on the track grid.
- Every macro has its pins on its west edge in R0, so the macros are mirrored
  in pairs (MY, then R0) with their pin edges facing a shared channel. All
  four channels (ch0, chC, ch1 and chF) are 20 um wide. They hold the bank
  pair's address and read data registers, and chC also the ``sg_`` capture and
  response flops under their pins.
- The backs of neighbouring pairs stand two 2 um halos apart (4 um), so no row
  is left between them. The row is 4 x 16.72 + 2 x 8.36 + 3 x 20 + 2 x 4 =
  151.6 um wide. Centred, it would leave 39.54 um of core on each side; it
  stands 1.566 um (29 sites) west of centre, so 37.974 um remain on the west
  and 41.106 um on the east.
- The narrow macros take their supply through the M5 straps that cross their
  M4 pins. A strap pair (VSS, then VDD, 0.312 um together) repeats every
  5.4 um, so an 8.36 um macro is crossed by one pair or by two. Centred, the
  way 1 stack had one pair and read 2.05% of static drop against 2% (R11).
  ``flow/macros.tcl`` moves the row west by the whole number of sites that
  leaves the most room (0.626 um) between each narrow macro's edges and its
  two outer pairs, and the pdn stage (``flow/strap_check.tcl``) stops if any
  SRAM is crossed by fewer than two straps of either net.
- The frame store is flush with the south edge, 24 um in from the west edge of
  the core to leave room for ``dse_rx`` beside the ``s_axis`` pins. F0 and F1
  face the channel chF and span 86.5 um, under way 0's banks.
- The frame store ends 48.96 um above the die origin and the wide macros begin
  at 60.72 um, so 7.76 um (28 rows) remain between the halos, and 5.6 um (20
  rows) under the narrow stacks, which begin at 58.56 um.
- A soft blockage 4 um on each side of the open end of each channel keeps
  global placement off the channel mouths, where the wires into the channel
  meet and global routing would overflow.
- The macros obstruct M1 to M4 only, so buses cross them on M5 to M7.

Unit arrangement
~~~~~~~~~~~~~~~~

Placed freely (R09), the parser's registers spread from x = 3 to 133 um, pulled
between the frame store, the ingress sums in ``dse_rx``, the inserter and the
learner, and the learner's stash entries from 10 to 221 um. Those groups set
the latest clock sinks, the worst setup paths and all 239 slew misses of R09.

- A clock gate whose registers spread wider than the group span below is
  copied at placement, once for each part of its registers that a bisection
  to that span leaves. The copies share the enable and the test input, so the
  function is unchanged, and the tree reaches each part on its own.
- The units are placed by timing-driven global placement. The arrangement
  follows from the pins and the macros: ``dse_rx`` by the ``s_axis`` pins,
  the parser east of the frame store, the inserter and ``dse_tx`` by the
  ``m_axis`` pins, and the table ways, lookup and stash compares in and around
  the channels of the table row.
- We tried to hold the parser in a region against the east side of the frame
  store, sized from its cells at 45% and then at 33% (R10). Global placement
  spread the parser's own logic inside the region: the nets of its byte sum
  grew by half, and the worst setup slack before repair went from -94 ps
  without the region to -745 and -801 ps with it. The region was dropped.
- Register boxes (R20, a trial through global route): the parser's six
  failing groups are fixed in boxes sized from their flops at 0.60 through
  global placement, then held in regions of the same boxes through repair and
  legalization (``flow/trials/parser_boxes``). The window and ``offset``
  stand in the channel between the frame stores, the small groups by their
  loads. Every parser group then spans 52.8 um or less, and setup at
  placement improves from -152.4 to -96.0 ps. Regions made before global
  placement instead set off the placer's timing and routability passes early
  and spread the design, so the registers are fixed first. Through the tree
  and global route the boxes leave less total negative slack (-1,158 against
  -1,642 ps at SS) but an 18.5 ps lower worst slack (-89.0 against -70.5
  ps), and the tree reaches the table SRAMs last, so the stage's hold repair
  needs 182 buffers at their write data against 13.
- The same boxes through every stage of the flow (R24, a trial,
  ``flow/trials/parser_boxes/flow.patch``): after the detailed route the
  extracted block reads -93.3 ps at SS against the built flow's -140.5 ps,
  but the repair stages close only to -72.3 ps, on the parser's
  ``emit_buffer`` to ``sum_hold`` path, and the tree ends with 442.5 ps of
  insertion and 150 ps of skew at SS. Sign-off's slack and port-skew checks
  fail. With R10 and R20 that is the third attempt that misses, so the span
  stays open and the boxes stay out of the flow. A further attempt would box
  ``sum_hold`` and its summer with the window, and give the boxes' branch of
  the tree its own balancing.

The widths allowed follow from the budgets.

- Clock: a gate drives its mid buffers through the gate stage (45 ps at SS),
  and the mids reach the leaves in the leaf stage (45 ps). The gate is an ICG
  sized by its number of mids (``ICGx1`` for one, up to ``ICGx5`` for four or
  more), stands at the centre of its group, and its mids stand halfway to
  their leaves, so the farthest mid is about half a span away in each
  direction. In the extracted tree of R11 the gate stage of such groups
  takes 34 to 43 ps at SS (``ICGx2`` with up to 30 um to its mids), the mids
  25 ps and the leaves 20 to 23 ps, so a group may span 60 um, the larger side
  of the box around its registers, and keep both stages within budget.
- Setup: the next-offset loop has 1,000 - 30 - 20 - 69 = 881 ps between the
  clock-to-output of ``offset`` and the setup of ``end_offset`` at SS, less
  5% OCV on the path. Its gates take about 580 ps at SS (R09, without the
  delay that its wires and fanout loads add). With launch and capture under
  different gate copies, 21 ps of OCV on the clock below the tap comes on
  top, which leaves about 236 ps for the wires of a net that fans out to
  every byte lane of the window. R09's fanout-38 buffer took 184 ps over
  about 50 um, so the window and the loop must stay within about 64 um.

The plan check fails when any gate's registers span more than 60 um, judged on
the placed database before the tree is built. The 64 um bound on the parser's
register groups (a register with all its bits) is checked by
``make check-parser-span``, which the flow's placement does not pass (142.2 um
for ``u_parser/w1`` in R13's placement, which the signed-off build keeps) and
the register boxes of R20 and R24 pass.

Pins
~~~~

``flow/pins.tcl`` places the pins on M4 and M6 on the west and east edges and
on M5 and M7 on the north and south edges, at least two tracks apart. Each bus
keeps its bit order in groups of 64 pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um from the die's southwest corner)
   * - west
     - ``s_axis_*`` (322)
     - 7.3 to 95.5 (5% to 65% of the height), level with ``dse_rx`` and the
       frame store
   * - east
     - ``m_axis_*`` (322)
     - 7.3 to 95.5, level with ``dse_tx``
   * - north
     - ``sg_*`` (146)
     - 93.5 to 141.5, within 24 um of the centre, over chC
   * - south
     - ``clk``
     - 2.2 to 4.0, at the corner
   * - south
     - ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in_*`` and
       ``ring_out_*`` (66), ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` (18)
     - 6.0 to 105.8 (45% of the width), under the frame store

Clock tree
----------

``clk`` enters at the southwest corner. Three trunk buffers of our own
(``BUFx16f``, evenly spaced from (6, 6) to (60, 40) um, with double spacing on
M4 to M7) carry it to the tap over the frame store. From the tap the tree
builder makes a four-level tree to the gates and group buffers. Each gate or
group buffer drives mid buffers, each mid up to eight leaves, and each leaf up
to 24 registers within 20 um, so every register sits at the same depth. A
gated group has its ICG where a free group has a buffer, the ICG is sized by
its number of mids, and every gated net is listed to the tree builder. The
SRAM clock pins come off before the tree is built and hang on leaves of their
own, halfway between their pin and the nearest mid of a free group. A last
step pads the groups that arrive more than 30 ps ahead of the 90th percentile
with a delay buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget at SS (ps)
     - Extracted at SS, R11 (ps)
   * - trunk, corner to tap
     - 100
     - 97 to 111
   * - branches (four levels)
     - 120
     - 93 to 109
   * - gate or group buffer
     - 45
     - 34 to 43
   * - mid and leaf
     - 45
     - 45 to 66
   * - total, slowest register
     - 310
     - 364.5
   * - limit on insertion delay
     - 350
     -

In R11 the tree missed its insertion budget by 14.5 ps at SS (364.5 ps at
``u_core_reset_sync``, extracted), and the mid buffer under each gate is a
stage that the budget did not hold. Skew was within its limit: 69.3 ps at SS,
63.1 at TT and 61.8 at FF against 80. OCV on the roughly 210 ps below the tap
counts on both the launch and the capture side, about 21 ps of the 80. The
worst clock-pin slew was 43.5 ps at an SRAM clock pin, measured at SS, TT and
FF, against sign-off's 60 ps.

In the closing run (R13) the tree builder put five buffers between the tap and
the group buffers on the worst paths, where R11 had four, for 162 gates (155
in R11). The extracted tree reads 396.1 ps of insertion at SS
(``u_lookup/stash_addr_q[27]``) and 97.4, 90.3 and 88.1 ps of skew at SS, TT
and FF, so both fail. On the worst setup path the launch register sits at
333 ps (trunk 103 ps, five branch levels 130 ps, group buffer 40 ps, mid and
leaf 59 ps) and the capture register behind a gate copy at 276 ps, since a
gate copy with few registers drives a lighter mid and leaf than a free group
does. Sign-off's clocks check still passes: port registers within 41.1 ps of
the mean, and clock-pin slew 24.4 ps at TT against 60.

R15 keeps R13's tree and adds useful skew after it (``flow/skew_pads.tcl``): a
pad buffer ahead of the gate or group buffer of a failing endpoint's group, where
every path launched from the group keeps the pad's delay and 10 ps of setup
slack and few of the group's data pins lack that hold slack on paths from other
groups. At global route it padded one group (``clock_group_15``); in the repair
round the estimate showed no failing endpoint, so it added none. The capture group of
the last failing endpoints, ``u_lookup/u_address_gate/u_icg_1``, had 211 data
pins short of a pad's hold slack on paths from other groups on R13's routed
database, so useful skew does not reach it without a hold repair that large.

Clock wires are estimated at 28 ohm/um and at 1.19 times the clock wire
capacitance of the kit that is loaded, which is 0.172 fF/um on the installed
kit and follows the late-kit update in the ECO. On R09 this gave the
extracted insertion at SS within 0.1 ps. On R11 the same estimate read 395.3
ps where extraction gave 364.5, 31 ps high, because the three-buffer trunk
and the shorter leaves of the copied gates moved more of the tree onto M4 to
M6 than R09 had. The estimate still misses part of the skew (72.6 against
69.3 ps on R11, 71.3 against 104.1 ps on R09).

Port registers must sit within 50 ps of the mean arrival (sign-off's clocks
check), and clock pin slew at the typical corner must stay within 60 ps.
Clock buffers are SLVT, counted in the 32%.

``ring_clk`` has its own small tree from its south pin for 131 flops and the
ring chain. The insertion and skew limits apply to ``clk``, but the ring port
registers must also sit near their own mean arrival.

Tree from the register centre (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The present tree spends its insertion in the wrong places. On R21's worst
path the launch register sits at 336 ps at SS: 103 ps from the pin to the end
of the trunk at (60, 40) um, 133 ps in five binary levels of the tree builder,
then 40 ps in the group buffer, 29 in the mid buffer and 30 in the leaf. The
capture register behind a gate copy sits at 278 ps, because a gate with a light
mid and leaf is about 60 ps faster than a free group, and the tree builder
balances only to the gates and group buffers. The tap is also about 280 um
from the far corner of the registers.

The trial tree is ours from the pin to the leaves, and the tree builder
builds only ``ring_clk``:

- **Trunk.** Two ``BUFx16f`` run from the southwest pin to the root at the
  centre of the tap grid, about 190 um (Manhattan), one at the pin and one
  halfway. The 9,555 ``clk`` registers have their centre of mass at
  (131.3, 69.1) um and their bounding box centre at (117.5, 73.4) um. The
  root goes to the bounding box centre, since only there are the arms of a
  symmetric tree equal. The denser east half then has more heads on its
  taps, not longer arms.
- **Distribution.** A two-level H-tree on M6 and M7 reaches 16 taps, one at
  the centre of each cell of a 4 x 4 grid over the registers' bounding box
  (cells of 57.6 x 35.6 um). The root buffer drives the first H (115 um
  across, two arms of 71 um) to four node buffers. Each node buffer drives a
  second H (58 um across, two arms of 36 um) to four tap buffers. Every tap
  is 140 um of wire from the root. Each of the 16 cells holds between 193 and
  1,214 registers on R13's placement, so no tap is empty.
- **Groups.** Every gate and free group hangs on the tap of the cell that
  holds its centre. A gate or group buffer drives at most eight leaves, so
  the mid level goes. A gate with more leaves is copied, and free registers
  are grouped by cell in groups of at most eight leaves.
- **Leaves.** Each leaf (``BUFx12f``) drives up to 24 registers within
  20 um, as now. A gate with one register still drives it through a leaf, so
  every register sits at the same depth: trunk, root, node, tap, gate or
  group buffer, leaf.
- **Balance.** After the tree is built, each group's mean arrival at SS is
  read on the estimate. A group more than 25 ps ahead of the latest group
  gets a delay buffer ahead of its gate or group buffer, sized to the gap
  (``BUFx2`` to ``BUFx4``), one round at a time for up to five rounds. The
  SRAM clock pins hang on leaves of their own on the nearest free group, at
  the registers' depth.
- **Placement.** Every buffer position is computed from the grid and placed
  by query. A point that falls on an SRAM or its halo moves to the nearest
  free site, and the move is printed, since it lengthens one arm.

The trunk and the H-tree carry a double-spacing rule, like the present
trunk. The kit's wire resistance is about 12 ohm/um on M6 and M7, against
19 to 20 on M4 and M5 and 36 to 46 on M2 and M3. The router places every
clock net on M4 to M7 and has no per-net layer range, so the trial reads the
layers it used from the global route and counts the budget with them.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Wire
     - Budget at SS (ps)
   * - trunk, pin to root
     - 2 ``BUFx16f``
     - about 190 um, two nets of 95 um
     - 70
   * - first H, root to node
     - 1 ``BUFx16f``
     - 257 um on one net, 93 um to each node
     - 45
   * - second H, node to tap
     - 1 ``BUFx16f``
     - 129 um on one net, 46 um to each tap
     - 35
   * - tap to gate or group buffer
     - 1 ``BUFx16f``
     - up to about 45 um to each of about 12 loads
     - 40
   * - gate or group buffer
     - ``ICGx2`` to ``ICGx5``, ``BUFx8`` to ``BUFx16f``
     - up to eight leaves within the group
     - 45
   * - leaf
     - ``BUFx12f``
     - up to 24 registers within 20 um
     - 30
   * - total, slowest register
     -
     -
     - 265
   * - frozen build's own limit, with room for the ECO
     -
     -
     - 326

The stage figures come from R21's extracted tree at SS with 5% OCV, where a
``BUFx16f`` level with about 100 um of wire took 27 ps, a group buffer 40
and a leaf 30. The trunk and the first H carry more wire than any R21 stage,
so they are budgeted higher. Skew is budgeted at 55 ps against the 74 ps
that leaves room for the ECO: 10 ps between the nearest and farthest load of
a tap net, 15 ps left by the balance pads, 10 ps between leaf loads, and 20
ps for the difference between estimate and extraction.

The updated kit raised M2 to M7 capacitance by 12%, which added 23.3 ps of
insertion and 5.1 ps of skew to R21's tree in R23. The trial tree has fewer
stages, so more of its delay is wire, and its rise could be larger. We take
R21's rise as the estimate, so the frozen build must reach 326 ps and 74 ps
at SS, and the trial's ECO measures the real rise. Should the ECO need more,
the trunk, H-tree and tap buffers are 23 instances, and sizing them up
changes far fewer than the 10% of instances that the ECO may change.

The tree is judged at the end of the tree stage on the placement estimate
(28 ohm/um, calibrated against R09's extraction), then with the clock nets
routed globally and estimated from the route. If it misses the budget there,
the levels are read and fixed before any later stage runs.

The review of this design (rows CR1 to CR11 of the design review) changed
four things before the first run. The H-tree has a buffer at every junction
(root, two halves, four quadrants, eight columns), where one net per H had
about 66 ps of slew. Taps stand at the centre of their heads, at most twelve
heads a tap, since six grid points fell on SRAMs. Each SRAM has a group of
its own. The router applies its clock layer range only to non-leaf clock
nets, so ``set_routing_layers -clock M6-M7`` holds the trunk and the H-tree
to M6 and M7 and leaves the leaves on M2 to M7.

R26 built it (``flow/trials/clock_tree/flow.patch``) on R13's placement. The
latest register group read 350.8 ps at SS on the placement estimate, 386.3 ps
on a global route with the clock on M4 to M7 and 416.4 ps with the upper
nets on M6 and M7, where one quadrant net detoured by the west table stacks.
The groups spread by 85 to 172 ps before any pad. The tree misses its budget
at the tree stage, so no later stage has run on it, and the flow keeps
release 1.0's tree.

R27 read R26's groups and changed three things below the taps. Gates with four
leaves or more take the kit's ``ICGx5p33DC`` to ``ICGx8DC``, whose output
stage is about a third faster at the heads' loads. Gates with two or three
leaves take ``ICGx4`` and ``ICGx5``, and free groups ``BUFx12f``. A head drives
at most eight leaves within 30 um, so no head net spans the 44 x 52 um of R26's
widest copies. ``flow/route.tcl`` holds the non-leaf clock nets to M6 and M7.
Ten forms were judged at the tree stage. Taps at the grid cell centres and
an H without columns were slower on the placement estimate. Taps at the
cell centres, fewer heads a tap and a shorter head span were slower on the
global route. Both estimates were calibrated on R21's final
database, where the placement estimate reads 10.9 ps and the global route 27.3
ps above the extraction. The best form then ran through the trim and the
tree stage's repair. Its insertion at SS is 377.0 ps on the placement
estimate and 356.5 ps on the global route, which is 366.1 and 329.2 ps less the
offsets. Its skew is 33.4 and 55.2 ps. Insertion misses the 326 ps budget on
both estimates, so no later stage counts. Before the trim, the global route
read 343.0 ps and 73.4 ps, within both budgets less the offset. But the trim,
timed on the placement estimate, padded the wrong groups for the route. The six buffer levels above the taps take
197.6 to 229.2 ps on the route, where the budget gave them 150. The router's
one clock layer range also holds the heads' and the trim pads' nets (about
1,050 nets) to M6 and M7. Over the table stacks these compete with the
east-west traffic on M6, and the flow's global route could not clear the
overflow in 50 extra rounds. This is the third tree design to miss, with
R09's and R11's. Release 1.0's tree stays in the flow, and the trial is
recorded in ``runs/r27_tree_trial.rst``.

Power grid and IR drop
----------------------

``flow/pdn.tcl`` builds one grid over the core and a macro grid for the SRAMs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - east to west
     - 0.018
     - 0.54
     - rails on the cell rows, doubled on M2 as the kit's cells expect
   * - M5
     - north to south
     - 0.12
     - 5.4
     - straps over the core and the macros, joined to the macro supply pins
       on M4
   * - M6
     - east to west
     - 0.288
     - 5.4
     - straps over the core and the macros
   * - M7
     - north to south
     - 0.544
     - 21.6
     - straps that join M6 to M8
   * - M8
     - east to west
     - 1.6
     - 21.6
     - straps
   * - M9
     - north to south
     - 1.6
     - 21.6
     - straps and the block's supply pins

- In ASAP7, M6 and M8 both run east to west. Two parallel layers cross
  nowhere, so vias between them could only land where straps happen to
  overlap. Sparse M7 straps run north to south across both and carry the
  connection.
- The stock via arrays above M6 break the deck's cut spacing, so the M6 to M7
  and M8 to M9 connections have a cut pitch of their own (0.078 um and
  0.114 um).
- The macro grid connects the SRAMs' M4 supply pins to the M5 straps that
  cross them, with the same 2 um halo as the placement.
- The pitch is the same over the whole core. The plan halved the M5 and M6
  pitch over the frame store, and the IR-drop analysis, which has not been
  run, will show whether that load needs it.
- Signals route on M2 to M7 and the clock on M4 to M7, so M8 and M9 carry the
  supply only.

IR drop is analysed at the typical corner (0.70 V), so the 2% limit is 14 mV
on each rail, measured from the M9 pins.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
   * - 4 x ``fakeram_256x128`` at 6 mW
     - 24
   * - 4 x ``fakeram7_256x32`` at 2 mW
     - 8
   * - 2 x ``fakeram7_64x256`` at 8 mW
     - 16
   * - standard cells (plan, until the workload run measures them)
     - 15
   * - total, about 90 mA per rail
     - 63

The frame store is the densest load, 16 mW over about 3,700 um2, against
32 mW over about 11,100 um2 for the table row and under 1 uW/um2 for the
cells. We share the 14 mV out as 3 mV in M8 and M9, 5 mV in the M5 and M6
straps, 4 mV in the vias and rails, and 2 mV of margin.

Vt plan
-------

Synthesis maps to all three flavours of the kit, LVT first, so the flops
(``DFFHQNx1``) and the clock gates (``ICGx1``) are LVT and the logic takes
whichever flavour meets timing. The first synthesis split the 53,220 standard
cells as follows.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Share
   * - RVT
     - 30,019
     - 56.4%
   * - LVT
     - 12,019
     - 22.6%
   * - SLVT
     - 11,182
     - 21.0%

- The plan aimed for at most 20% SLVT in the frozen build, against the limit
  of 32%, to leave room for the ECO. Synthesis is already above that aim, so
  timing repair after the clock tree should move cells to SLVT only where
  slack needs it, and cells with slack to spare after routing may move to RVT
  for leakage.
- Clock buffers may be SLVT and count in the 32%.
