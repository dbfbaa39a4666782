Design plan of the DHCP snooping engine
=======================================

The engine ``dse`` is one flat block on ASAP7, clocked at 1.0 GHz, with about
50,000 standard cells and ten SRAM macros. Frames pass through a double-buffered
store, where a parser walks their DHCP options and an inserter adds relay
information on the way out. A learner turns the server's answers into bindings
in a two-way cuckoo table, an aging sweep evicts expired leases, and a six-cycle
pipeline answers source-guard lookups from the data plane. Registers sit on a
daisy-chained ring in a clock domain of their own.

What is seen at the ports and registers is specified in *Interface of the DHCP
snooping engine*. This note covers how the block is built and how its sizes and
margins follow. No run has been made yet, so every figure below is a plan
figure unless it comes from the kit's files or the specification. The macro
timing and power come from the kit's abstract fakeram models, which have a
typical view only, so figures built on them are estimates.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Job
     - Cells (plan)
   * - ``dse_rx``
     - ingress skid buffer, buffer ownership, frame length, one's-complement
       sum of the UDP part
     - 2,500
   * - ``dse_frame_store``
     - two buffers of one ``fakeram7_64x256`` each, with write, walk and emit
       access
     - 1,500
   * - ``dse_parser``
     - header decode, option walk at one TLV a cycle, field capture, forward,
       drop and learn decision
     - 9,000
   * - ``dse_inserter``
     - option 82 or Relay-Forward build, byte rotator, length and checksum
       correction
     - 10,000
   * - ``dse_tx``
     - egress register slice
     - 1,000
   * - ``dse_lookup``
     - source-guard pipeline (capture, hash, fan-out, compare, merge, response)
     - 5,000
   * - ``dse_table``
     - four slot banks and the maintenance arbiter
     - 2,000
   * - ``dse_learner``
     - learn, renew and remove, cuckoo insertion, the stash
     - 8,000 at depth 8
   * - ``dse_aging``
     - time base, sweep, eviction
     - 1,000
   * - ``dse_regs``
     - configuration and counters in the core domain
     - 6,000
   * - ``dse_ring_node``
     - ring node in ``ring_clk`` and the access handshake to ``dse_regs``
     - 1,500
   * - wrappers
     - ``dse_sram_256x128``, ``dse_sram_256x32``, ``dse_sram_64x256``,
       ``dse_clock_gate``, ``dse_sync``, ``dse_reset_sync``
     - 500

The estimates add up to 48,000 cells at a stash depth of 8. The binding
cluster (table, learner, lookup, aging) carries the protocol and is written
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
emit time. An 11-beat DHCPv4 ACK writes in 11 cycles and walks and
emits in about 20, so the path carries about one such frame every 20 cycles.
A 146-byte DHCPv6 Reply (5 beats) takes about 14 cycles.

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
     - address selected from the cycle 4 registers, stash first, registered
     - north edge
   * - 6
     - ``sg_rsp_*`` driven from the cycle 5 flops
     - port

The addresses are registered with the hit vector in cycle 4 because the next
lookup overwrites the cycle 3 data registers one cycle later.

Maintenance (learner, aging and the clear) takes all four banks for one cycle.
The arbiter offers maintenance one fixed cycle in every eight, and
``sg_req_ready`` is low exactly in the cycles whose lookups would read the
macros in a granted slot, three cycles ahead of it. When aging and the
learner both want a slot, they take turns, so neither can starve the other. The clear after a
core reset ignores the arbiter and writes one bucket address a cycle.

Learner and stash
-----------------

The stash holds ``STASH_DEPTH`` entries of 160 bits (a ``binding_t`` from
``dse_pkg``), each with a 78-bit comparator on the lookup path. It holds learns
not yet written and entries displaced by a kick, at most one entry per key.
A stash hit wins over a table hit in a lookup.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - free
     - holds nothing
   * - pending
     - a learn of a new key, or a kick victim, waiting for insertion
   * - inserting
     - taken by the current maintenance operation, with its reads or write in
       flight
   * - draining
     - written to the table and kept for three cycles for lookups that read
       the macros just before the write, then freed
   * - parked
     - over the kick limit, waiting for aging to free a slot in one of its
       buckets

Every entry that is not free counts in STATUS as in use, and parked entries
count again as parked. Only one maintenance operation (a read and its writes)
runs at a time, from the learner or from aging, so the two never interleave on
a bucket. The learner's rules, in order:

#. Every learn, renewal, remove and victim is first matched against the stash.
#. A learn of a key held in the stash updates that entry and is resolved at
   once. If the entry's table write has already taken its data (inserting or
   draining), the entry goes back to pending and is written again. An entry is
   freed only when the table holds its latest contents.
#. Otherwise both buckets are read. A learn of a key found in the table is
   written in place and is resolved when the write is done. It never needs a
   stash entry, so a renewal is never refused.
#. A learn of a new key takes a stash entry when at least two are free, and is
   resolved then. With fewer than two free it waits while any occupied entry
   is not parked, and it is refused when every occupied entry is parked.
#. Insertion reads both buckets and fills, in order, the slot with the same
   key, a free slot or an expired slot. With both buckets full it moves one
   slot's binding into the free entry before the write that overwrites it,
   then tries that victim in its other way. After ``KICK_LIMIT`` (8) kicks the
   entry in hand parks.
#. A victim whose key is already in the stash is dropped as the older copy.
#. A remove that matches a stash entry frees it in any state and invalidates
   every table copy of that key, whatever its address. A remove that matches
   no stash entry invalidates the table copy whose address matches.
#. After every eviction the parked entries are tried again.

One entry is always kept free for a victim, because a kick must place its
victim before the write and the entry being written is freed only three cycles
later. Parked entries can therefore fill every entry but that one, which is
the only state in which a new key is refused. The usable depth for learns is
``STASH_DEPTH - 1``.

Aging
-----

The time base is a 16-bit count of ticks, advanced by a 36-bit prescaler. A
tick of 2^TICK_SHIFT seconds needs PRESCALE + 1 = 2^TICK_SHIFT x 10^9 cycles,
which for TICK_SHIFT 6 is 6.4 x 10^10 and just fits in 36 bits (6.87 x 10^10).
The reset value of PRESCALE gives a tick of 1 s.

A sweep step reads one bucket address in all four banks, and writes them back
in the next slot only when a binding has expired. The same step checks one
stash entry. SWEEP_RATE is at least 64 cycles, so aging takes at most two of
every eight maintenance slots.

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

Every port is driven from or captured in a flop placed at its edge. Port
delays count from the mean clock arrival at the registers, and registers on
port paths must sit within 30 ps of that mean. That leaves the following
inside the block (plan figures, with 20 ps of setup or 50 ps of
clock-to-output).

.. list-table::
   :header-rows: 1

   * - Interface
     - Delay outside
     - Inputs (ps)
     - Outputs (ps)
   * - ``s_axis_*``
     - 400 ps
     - 520
     - 490
   * - ``m_axis_*``
     - 450 ps
     - 470
     - 440
   * - ``sg_*``
     - 550 ps
     - 370
     - 340
   * - ``ring_*``
     - 2.5 ns of 5 ns
     - 2,300
     - 2,270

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

- The unit estimates give 48,000 cells at ``STASH_DEPTH`` 8.
- One stash entry costs about 500 cells (160 flops, a 78-bit comparator, the
  input selects and its share of the address select) and 80 um2.
- About 8,000 flops map to ``SDFHx1`` (1.35 x 0.27 um, 0.36 um2), which gives
  2,900 um2. About 42,000 logic cells at an average of 0.08 um2 give
  3,300 um2. Together they make about 6,200 um2.

STASH_DEPTH
~~~~~~~~~~~

``STASH_DEPTH`` in ``dse_pkg`` is the sizing parameter, planned at 8 and
accepted from 4 to 16. After the first synthesis it is set to the depth that
brings the cell count nearest 50,000, at about 500 cells an entry, and held
within that range. The depth also sets the occupancy at which a learn can be
refused, because refusal needs ``STASH_DEPTH - 1`` parked entries. A deeper
stash lengthens the cycle 4 compare and stash address select by one
multiplexer level from 8 to 16 entries, which the budget above covers.

Throughput and learn rate
~~~~~~~~~~~~~~~~~~~~~~~~~

- Maintenance holds at most one cycle in eight, so with a request offered every
  cycle at least 7/8, or 875 in 1,000, are accepted. The workload run prints
  this as ``FIGURE lookup_permille``. Its window starts after the post-reset
  clear.
- The latency is fixed at ``LOOKUP_LATENCY`` = 6 cycles.
- A learn costs a read slot and a write slot, 16 cycles with no kick, and each
  kick adds another 16. With aging at its highest rate (two slots in eight)
  learning still gets six slots in eight, one learn per 21 cycles.
- A burst of Replies arrives at about one per 14 cycles, faster than learns
  drain. The stash then fills and the frame path back-pressures ``s_axis``,
  so a learn is refused by table occupancy and never by the arrival rate.
- With two ways, two slots a bucket and a kick limit of 8, we expect the first
  parked entries at roughly 80 to 90% occupancy. The ``table_full`` run
  measures it.

Margins kept for the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

- Clock insertion, 24 ps below the 350 ps limit (see *Clock tree*).
- SLVT, at most 20% of cells in the frozen build against the limit of 32%.
- Changed instances, at most 10% (about 5,000 cells). The banned cells (AO,
  OA, AOI and OAI cells with a three-input term, and XOR and XNOR below x1)
  are counted in the first synthesis cell report. Above about 4,000 the ECO
  limit is at risk, and the compare and checksum logic, which are rich in
  XOR, are the first place to look.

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
cycles while ``clearing`` is high. ``s_axis_tready`` and ``sg_req_ready`` rise
in the cycle after it ends, and the node stops answering ERROR once it sees
``core_busy`` low.

DFT
---

- Full scan. The flow swaps each flop for its scan twin and stitches the
  chains by location, chains 0 to 7 in ``clk`` and chain 8 in ``ring_clk``.
- About 7,800 flops in ``clk`` give chains of about 1,000, so one load takes
  about 10 us at 100 MHz. The ring chain holds about 200 flops.
- ``SDFH`` has only QN, so every stage inverts. The scan shift simulation
  checks the expected pattern through every chain.
- The frozen build adds ``DFFHQx4`` to the stock dont-use list, because it has
  Q and no scan twin. Flops then map to ``DFFHQN``, whose twin is ``SDFH``.
- Every register group with an enable is clocked through ``dse_clock_gate``
  (``ICGx1``). Its test enable is ``scan_en``, so every gate is open in shift
  and works normally in capture. Port registers are not gated.
- The SRAM chip enables are held low while ``scan_en`` is high, to avoid
  writing shift data into the table.
- Scan paths are flop to flop with no logic, so shift hold at FF depends on the
  tree's skew. A few hold buffers per chain are expected.

Floorplan
---------

Core size
~~~~~~~~~

The core follows from 52% utilization, counting cells and macros, at 1.6:1.
With 6,200 um2 of cells and 10,135 um2 of macros the core is 16,335 / 0.52 =
31,400 um2, which at 1.6:1 is about 224 x 140 um. The flow rounds it to the
site grid. The outline is fixed at RTL freeze.

Placement
~~~~~~~~~

.. code-block:: text

   north                           sg_* pins over chC
   +--------------------------------------------------------------------------+
   | regs [W0S0 MY]ch0[W0S1 R0] [A0 MY]chC[A1 R0] [W1S0 MY]ch1[W1S1 R0]       |
   |                                                           learner, aging |
   |  rx                       lookup merge, stash                            |
   |--------------------------------------------------------------------------|
   | [F0 MY]chF[F1 R0]  ring  parser     inserter (rotator column)       tx   |
   +--------------------------------------------------------------------------+
   clk at the southwest corner, ring, reset and scan pins on the south edge

- The four wide macros and the two stacks of two narrow macros (A0 for way 0,
  A1 for way 1, each stack 84 um tall) form one row along the north edge,
  centred on the core. Way 0 is on the west and way 1 on the east.
- The macros are mirrored in pairs so that their pin edges face a shared
  channel. Channels ch0 and ch1 (10 um) hold their bank pair's address
  registers and read data registers. The centre channel chC is 20 um wide
  because it also holds the ``sg_`` capture and response flops under their
  pins.
- Edges without pins abut with a 2 um halo. The row is about 132 um wide
  (83.6 um of macros, 40 um of channels, two 4 um gaps), which leaves about
  46 um on each side for ``dse_regs`` on the west and the learner and aging on
  the east.
- The frame store sits along the south edge at the west, with F0 and F1
  facing the channel chF. ``dse_rx`` sits above it, near the ``s_axis`` pins.
- The frame runs west to east along the south half, and the lookup merge and
  the stash sit under the centre of the table row. The stash belongs to the
  learner but is placed with the merge, because the cycle 4 compare needs it.
- The frame store lies partly under way 0's banks. The two rows take
  84.0 + 46.8 = 130.8 um of the 140 um, and 5.2 um remain inside the halos,
  about 19 rows of cells. If the first synthesis gives less than about
  5,000 um2 of cells, the core is under 135 um tall, and the frame store moves
  west of the table row.
- The macros obstruct M1 to M4 only, so buses cross them on M5 to M7.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``s_axis_*`` (322), beside ``dse_rx``
   * - east
     - ``m_axis_*`` (322), beside ``dse_tx``
   * - north
     - ``sg_*`` (146), over chC
   * - south, west half
     - ``clk`` at the corner, ``ring_clk``, ``rst_n``, ``ring_rst_n``,
       ``ring_in_*`` and ``ring_out_*`` (66), ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out`` (18)

The ring, reset and test pins sit just east of the frame store, beside the ring
node, and the clock trunk leaves the corner over F0 on M6 and M7.

Clock tree
----------

``clk`` enters at the southwest corner. A trunk of our own buffers on M6 and
M7, with a non-default rule, runs to a central tap under the table row, and a
balanced tree serves both halves from there. Every sink sits at the same
depth. A gated group has its ICG where a free group has a buffer, and every
gated net is listed to the tree builder. The macro clock pins join the
register tree after it is built.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget at SS (ps)
   * - trunk, corner to central tap
     - 100
   * - branches
     - 120
   * - gate or buffer
     - 45
   * - leaf
     - 45
   * - total
     - 310
   * - total with 5% OCV
     - 326
   * - limit on insertion delay
     - 350

The 24 ps left is the margin for the ECO's added wire capacitance, which lands
mostly on the trunk and branches. Skew must stay within 80 ps. The tree shares
every stage up to the tap, so skew comes from branch balance and from OCV on
the 210 ps below the tap (about 11 ps). Port registers must also sit within
30 ps of the mean arrival, and clock pin slew at the typical corner must stay
within 60 ps. Clock buffers may be SLVT, counted in the 32%.

``ring_clk`` has its own small tree from its south pin for about 200 flops.
The insertion and skew limits apply to ``clk``, but the ring port registers
must also sit within 30 ps of their own mean arrival.

Power grid and IR drop
----------------------

- M1 rails follow the cell rows.
- M5 and M6 straps run over the core and the macros, whose supply pins are on
  M4. Over the frame store the M5 and M6 pitch is halved.
- M8 and M9 straps carry the supply to the block pins on M9. Signals stay on
  M1 to M7.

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

- Synthesis maps to LVT. Flops, clock gates and most logic stay LVT.
- Timing repair may move cells to SLVT only where slack needs it. We aim for
  at most 20% SLVT in the frozen build, against the limit of 32%, to leave
  room for the ECO.
- Cells with slack to spare after routing may move to RVT for leakage.
