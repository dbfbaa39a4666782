Interface of the DHCP snooping engine
=====================================

The engine ``dse`` sits between the classifier of one subscriber-port group and
the BNG's forwarding. It passes every frame from ``s_axis`` to ``m_axis``, adds
relay information to upstream DHCP requests, learns bindings from the server's
answers and answers source-guard lookups from the data plane. This note is
written to be verified from: every number that a testbench needs is given here
once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 1.0 GHz; every port but the ring ports is timed to it
   * - ``ring_clk``
     - in
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 0 in use; 1 on the tester (reset synchronizers bypassed)
   * - ``scan_en``
     - in
     - 0 in use; 1 shifts the scan chains and opens every clock gate
   * - ``scan_in[8:0]``
     - in
     - chain inputs, chains 0 to 7 in ``clk``, chain 8 in ``ring_clk``
   * - ``scan_out[8:0]``
     - out
     - chain outputs; 0 in the RTL, where no chain is stitched yet

Each reset is synchronized in its own domain by two flops and then used
synchronously. An edge of ``rst_n`` takes effect inside the core at most three
``clk`` cycles later, and an edge of ``ring_rst_n`` inside the ring node at most
three ``ring_clk`` cycles later.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` must stay low for at least 20 ns. The lookup pipeline needs the
  synchronized reset for six ``clk`` cycles to drain, which a pulse of 7 ns
  at the pin gives. The ring node must see the core busy: the busy flag is
  set one cycle after the synchronized reset and held through the 256-cycle
  clear that follows, and the node's own synchronizer takes up to three
  ``ring_clk`` cycles (15 ns). A 20 ns pulse covers both, with the clear
  keeping the flag high long after the pulse has ended.
- ``ring_rst_n`` must stay low for at least four ``ring_clk`` cycles (20 ns):
  three to pass the synchronizer and one for the node to clear its state.
- The two resets may be applied together, in either order, and may overlap in
  any way.

Core reset alone
~~~~~~~~~~~~~~~~

- ``s_axis_tready`` is low from the cycle the synchronized reset is seen until
  the table clear has ended. A frame cut on ``s_axis`` is discarded by the
  engine (see *Frames cut by a reset*).
- ``m_axis_tvalid`` is low from that cycle. A frame cut on ``m_axis`` is never
  completed; the next frame on ``m_axis`` starts with ``sof`` set, so the
  receiver discards the cut one.
- ``sg_req_ready`` falls in that cycle. Requests accepted before it drain and
  are each answered, six cycles after acceptance, with ``sg_rsp_hit`` = 0.
- Registers return to their reset values and every counter to 0. The table
  and stash are emptied. Frames held in the two buffers are discarded.
- After the synchronized reset is released, the table is cleared by writing
  all 256 bucket addresses, one a cycle, in 256 consecutive cycles.
  ``sg_req_ready`` rises in the cycle after the clear ends, and
  ``s_axis_tready`` two cycles after ``sg_req_ready``.
- The ring keeps forwarding words. A command addressed to this engine while
  its core is in reset, or clearing, is answered at once with status ERROR.
  A command already taken when a core reset begins is answered OK if the core
  completed it first, else ERROR. In both cases the reset then returns the
  registers to their reset values.

Ring reset alone
~~~~~~~~~~~~~~~~

- The ring node drops any word in its forwarding stages and aborts any access
  in flight. The aborted command gets no response. A write that was open may
  take effect once or not at all, never twice. A read has no side effect.
- Frames and lookups carry on unchanged.

Frame streams
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tvalid``
     - in
     - beat valid
   * - ``s_axis_tready``
     - out
     - driven from a flop
   * - ``s_axis_tdata[255:0]``
     - in
     - byte 0 of the beat in ``[7:0]``
   * - ``s_axis_tkeep[31:0]``
     - in
     - all ones but on the last beat, where bytes 0 to N-1 are kept
   * - ``s_axis_tlast``
     - in
     - last beat of the frame
   * - ``s_axis_tuser[30:0]``
     - in
     - ``{sof, dir, port[4:0], svid[11:0], cvid[11:0]}``
   * - ``m_axis_*``
     - out (``tready`` in)
     - the same set, outward, all driven from flops

- ``sof`` (bit 30) is 1 on the first beat of a frame and 0 on the others.
  ``dir`` (bit 29) is 0 for a frame from the subscriber (upstream) and 1 for a
  frame towards it (downstream). ``port``, ``svid`` and ``cvid`` are read from
  the first beat. On ``m_axis`` they are repeated on every beat and ``sof`` is
  set on the first.
- A frame starts with a 14-byte Ethernet header: destination MAC in bytes 0
  to 5, source MAC in bytes 6 to 11, EtherType in bytes 12 and 13. The
  classifier has removed the VLAN tags.
- A received frame is 14 to 2,048 bytes (one to 64 beats). A longer one is
  dropped whole and counted in DROP_OVERSIZE. Insertion can make a frame on
  ``m_axis`` up to 47 bytes longer (2,095 bytes).
- Frames leave in the order in which they arrived, but for dropped ones.
- ``s_axis_tready`` is low while neither of the two frame buffers is free.
  A buffer is free again once its frame has been read out towards ``m_axis``,
  so with ``m_axis_tready`` low more than two short frames may be taken.
  A third frame arriving with both buffers full waits on ``s_axis`` and is not
  dropped.
- ``m_axis_tready`` may be low at any time; the frame then waits, and once
  both buffers hold frames, ``s_axis_tready`` falls.

Frames cut by a reset
~~~~~~~~~~~~~~~~~~~~~

- A beat with ``sof`` = 1 while a frame is open on ``s_axis`` ends the open
  frame, and the new frame starts. The cut frame is discarded and counted in
  DROP_CUT only, whatever its length so far.
- Beats that arrive without an open frame and with ``sof`` = 0 are discarded up
  to and including the next ``tlast``, and that frame is counted in DROP_CUT.
  This is how the remainder of a frame cut by a core reset is removed.

Frame classes
~~~~~~~~~~~~~

Multi-byte fields are big-endian, as on the wire. Offsets below are from the
start of the frame.

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
   * - DHCPv4
     - EtherType 0x0800, version 4, IHL 5, protocol 17, no fragment (MF 0 and
       offset 0), UDP source and destination ports each 67 or 68, IPv4 total
       length equal to the UDP length plus 20 and at most the frame length
       less 14, UDP length at least 248, magic cookie 0x63825363 at UDP
       payload offset 236
   * - DHCPv6
     - EtherType 0x86DD, version 6, next header 17, UDP destination port 547
       (upstream) or 546 (downstream), payload length equal to the UDP length
       and at most the frame length less 54, UDP length at least 12
   * - other
     - anything else, forwarded unchanged and not counted as DHCP

The UDP header starts at byte 34 (IPv4) or 54 (IPv6). DHCPv4 options start at
byte 282, DHCPv6 options at byte 66. Bytes after the UDP datagram's end
(Ethernet padding) are carried unchanged after it.

A DHCP frame is malformed when an option, its code and length fields
included, runs past the UDP datagram's end, or a DHCPv4 frame has no End
option (255), or a DHCPv4 frame has no message-type option (53). A malformed
DHCP frame is dropped and counted in DROP_MALFORMED, ahead of any other rule
below. The walk ends at the End option, and the bytes after it are padding.
Of two message-type options, the first counts.

Upstream frames
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Message
     - Action
   * - DHCPv4 server message (message type 2 OFFER, 5 ACK, 6 NAK)
     - dropped, DROP_SPOOF
   * - DHCPv4 that already holds option 82
     - dropped, DROP_OPT82; forwarded unchanged when CTRL.OPT82_PASS is 1
   * - other DHCPv4
     - option 82 inserted when CTRL.INSERT_V4 is 1, else unchanged
   * - DHCPv4 RELEASE (7) or DECLINE (4)
     - as other DHCPv4, and a remove (see *Learning and removal*)
   * - DHCPv6 server or relay message (2 Advertise, 7 Reply, 10 Reconfigure,
       12 Relay-Forward, 13 Relay-Reply)
     - dropped, DROP_SPOOF
   * - other DHCPv6
     - wrapped in a Relay-Forward when CTRL.INSERT_V6 is 1, else unchanged
   * - DHCPv6 Release (8) or Decline (9)
     - as other DHCPv6, and a remove

A server or relay message is dropped as DROP_SPOOF, whether or not it holds
option 82. Downstream frames leave unchanged. A DHCPv4 ACK and a DHCPv6 Reply
can give a learn or a remove. An upstream Release or Decline removes whenever
it is forwarded, also under OPT82_PASS. A DHCPv4 DECLINE without option 50
gives no remove. Relay messages (types 12 and 13) are not walked.

Option 82
~~~~~~~~~

Option 82 is inserted in place of the End option, which follows it. Bytes
after the End option (padding) follow unchanged.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 2
     - code 82, length N
   * - 7
     - sub-option 1 (Circuit-ID), length 5: ``port`` as one byte (upper three
       bits 0), ``svid`` as two bytes, ``cvid`` as two bytes, each zero-extended
   * - 2 + R
     - sub-option 2 (Remote-ID), length R, the R committed Remote-ID bytes;
       left out when R is 0
   * - 1
     - End option (255)

N is 7 with no Remote-ID and 9 + R with one, so the frame grows by L = N + 2
bytes (9, or 11 to 27).

Relay-Forward
~~~~~~~~~~~~~

The engine acts as a lightweight DHCPv6 relay agent. A block of 47 bytes is
inserted at the start of the UDP payload, in front of the client's message:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 1
     - message type 12 (Relay-Forward)
   * - 1
     - hop count 0
   * - 16
     - link-address, all zero
   * - 16
     - peer-address, the IPv6 source address of the frame
   * - 9
     - option 18 (Interface-ID): code 2 bytes, length 2 bytes (5), the same
       five bytes as the Circuit-ID
   * - 4
     - option 9 (Relay Message): code 2 bytes, length 2 bytes (the client
       message's length, UDP length less 8)

The UDP ports and IPv6 addresses are kept.

Length and checksum correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a frame grows by L bytes, the engine adds L to the IPv4 total length and
recomputes the IPv4 header checksum, or adds L to the IPv6 payload length, and
adds L to the UDP length. The UDP checksum is recomputed over the pseudo-header
and the new datagram, as RFC 768 and RFC 8200 define it. A result of 0x0000 is
sent as 0xFFFF. An IPv4 UDP checksum of 0 (none) stays 0. The received
checksums are not verified.

Learning and removal
--------------------

Keys and addresses
~~~~~~~~~~~~~~~~~~

A binding's key is 78 bits: ``{family, port[4:0], svid[11:0], cvid[11:0],
mac[47:0]}``, with ``family`` 0 for IPv4 and 1 for IPv6, and ``port``, ``svid``
and ``cvid`` from the frame's ``tuser``. The MAC is ``chaddr`` (bytes 0 to 5 of
the DHCPv4 client hardware address) for DHCPv4, the Ethernet destination for a
downstream DHCPv6 Reply and the Ethernet source for an upstream DHCPv6
message. The MAC's first byte on the wire is ``mac[47:40]``.

A binding's address is 64 bits: an IPv4 address in ``[31:0]`` with ``[63:32]``
zero, or an IPv6 /64 prefix (the first eight bytes of the address) with the
first byte in ``[63:56]``.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Frame
     - Operation
   * - downstream DHCPv4 ACK, ``yiaddr`` not 0, option 51 present and not 0
     - learn ``yiaddr`` with lease option 51
   * - downstream DHCPv6 Reply with IA_NA (3) holding IAADDR (5)
     - learn the first IAADDR whose valid lifetime is not 0, with that lifetime
   * - downstream DHCPv6 Reply whose IAADDRs all have valid lifetime 0
     - remove, matching the first two such IAADDRs
   * - upstream DHCPv4 RELEASE
     - remove, matching ``ciaddr``
   * - upstream DHCPv4 DECLINE
     - remove, matching option 50 (requested address)
   * - upstream DHCPv6 Release or Decline
     - remove, matching the first two IAADDRs of IA_NA

IAADDRs are taken from every IA_NA of the message, in order. A remove
matches a binding of the same key whose address equals one of the given
addresses.

When CTRL.LEARN is 0, frames pass with no learn or remove. CTRL.LEARN is read
when a frame's walk starts and again when its learn or remove starts, and the
frame learns or removes only if it was 1 both times.

Visibility and ordering
~~~~~~~~~~~~~~~~~~~~~~~

- Every learn and remove is resolved before the first beat of its frame
  leaves on ``m_axis``. A frame waits for it, and the frame path back-pressures
  ``s_axis`` once both buffers are full.
- A lookup accepted in the cycle in which the first beat of a learning frame
  transfers on ``m_axis``, or in any later cycle, returns that binding, until
  it is replaced, removed or evicted.
- A lookup accepted in the cycle in which the first beat of a removing frame
  transfers, or later, misses the removed binding.
- A lookup and a learn of the same key that are not ordered by the rule above
  may return the old or the new binding; the order is free.
- A learn of a key that is already bound (in the table or the stash) replaces
  its address and expiry in place and is counted in RENEWALS. It is never
  refused.
- A learn of a new key is refused only when the stash has fewer than two free
  entries and every occupied entry is parked (see below). The frame is then
  dropped and counted in DROP_REFUSED and REFUSALS. Otherwise the frame waits.
- A remove that matches a stash entry clears it, and also invalidates any
  table copy of that key, whatever its address. A remove that matches a table
  copy by address invalidates it.

Occupancy before a refusal
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds 1,024 bindings in 256 buckets of two ways with two slots each,
and a key has one bucket in each way. A learn of a new key whose two buckets
are full takes a stash entry, and the engine then moves bindings to their
other bucket to make room. An entry that still has no slot after KICK_LIMIT
(8) such moves is parked. A parked entry keeps answering lookups, and it
leaves the stash only through a remove of its key or an eviction that frees
a slot in one of its buckets. With STASH_DEPTH 4, a refusal needs three parked
entries.

- For keys that the bucket hashes spread evenly (random MAC addresses, ports
  and VLANs), no learn of a new key is refused while the table and stash hold
  fewer than 615 bindings (600 per mille of 1,024).
- Keys that share one bucket pair are refused at any occupancy. The pair's
  four slots and three parked entries hold seven of them, and the eighth is
  refused.

The bound lies below the lowest first refusal seen with 24 sets of random
keys, 686 per mille. After the first refusal, a learn whose buckets still have
a free slot is accepted, and 1,200 random keys leave about 950 bindings held.

Leases and aging
~~~~~~~~~~~~~~~~

- The time base is a 16-bit count of ticks. A tick is PRESCALE + 1 cycles of
  ``clk``. Software sets PRESCALE + 1 to 2^TICK_SHIFT seconds of ``clk`` cycles,
  so the tick is 2^TICK_SHIFT seconds (TICK_SHIFT 0 to 6, a tick of up to
  64 s). The time base counts whatever CTRL.AGING is.
- A lease of S seconds gives T = ceil(S / 2^TICK_SHIFT) ticks, limited to
  LEASE_CLAMP, and the expiry is the time base plus T, modulo 2^16. A lease of
  0xFFFFFFFF is infinite and sets the never-expires bit instead.
- A binding is expired when (time base − expiry) modulo 2^16 is less than
  2^15, and it does not have the never-expires bit.
- When CTRL.AGING is 1, the sweep checks one bucket address and one stash
  entry every SWEEP_RATE cycles, in order, and evicts every expired binding
  it finds (EVICTIONS). An expired binding is therefore evicted within
  256 x SWEEP_RATE cycles of its expiry. Until then lookups still return it,
  unless a learn of a new key has taken its slot, which EVICTIONS does not
  count.
- LEASE_CLAMP must be at most 2^15 − 1 less one sweep period in ticks, so that
  no binding appears current again after wrapping. A 7-day lease (604,800 s)
  then needs a tick of at least 18.5 s, so TICK_SHIFT = 5 (32 s).

Source-guard port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sg_req_valid``
     - in
     - request valid
   * - ``sg_req_ready``
     - out
     - driven from a flop
   * - ``sg_req_key[77:0]``
     - in
     - key, as in *Keys and addresses*
   * - ``sg_rsp_valid``
     - out
     - response valid, no ready
   * - ``sg_rsp_hit``
     - out
     - the key is bound
   * - ``sg_rsp_addr[63:0]``
     - out
     - the binding's address on a hit, 0 on a miss

- A request is accepted in a cycle in which ``sg_req_valid`` and
  ``sg_req_ready`` are both high at the rising edge of ``clk``. Its response is
  valid exactly six cycles after that edge, and responses come in the order of
  acceptance. Back-to-back requests are answered back to back.
- ``sg_req_ready`` is low in the cycles whose table slot maintenance (learning,
  aging) holds: at most one cycle in any eight. It is also low during a core
  reset and the table clear that follows. With a request offered every cycle,
  at least 875 of every 1,000 are accepted.
- A lookup returns the stash's copy of a key when there is one, else the
  table's.
- ``sg_rsp_hit`` and ``sg_rsp_addr`` carry no meaning while ``sg_rsp_valid``
  is 0, and the data plane must not sample them then.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - word from the previous engine, timed to ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - word to the next engine, driven from flops

Every word on ``ring_in`` leaves on ``ring_out`` two ``ring_clk`` cycles later,
unless this engine takes it. A frame is two consecutive valid words, a header
and a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31
     - CMD: 1 for a command, 0 for a response
   * - 30
     - WRITE: 1 write, 0 read
   * - 29:28
     - STATUS (responses): 0 OK, 1 ERROR (core in reset), 2 BUSY, 3 DECODE
       (unmapped register)
   * - 27:23
     - HOP: engines still to pass
   * - 22:12
     - reserved, 0
   * - 11:0
     - ADDR: register word address

- A command with HOP not 0 is forwarded with HOP less one. A command with HOP
  0 is for this engine. Responses are forwarded unchanged.
- This engine takes its command off the ring (two idle words leave in its
  place), performs the access, and sends a response frame: CMD 0, WRITE and
  ADDR of the command, HOP 0, STATUS, and the read data (a read) or the
  written data (a write). The response leaves in the first two consecutive
  idle output slots.
- With no other traffic, the response header leaves on ``ring_out`` at most 12
  ``ring_clk`` cycles after the command header entered on ``ring_in``.
- A command for this engine that arrives while the core is in reset or
  clearing is answered in place (the response takes the command's two slots)
  with STATUS ERROR, and one that arrives while an access is still open with
  STATUS BUSY.
- The data word of a response is the read data of an OK read, and the
  written data of an OK write. ERROR and BUSY responses carry the written
  data for a write and 0 for a read. DECODE responses carry 0.
- After a ring reset the node forwards words unchanged, and takes no command
  until it has seen one idle slot, so a data word of a frame cut by the reset
  is never read as a header.
- The ring master keeps one command outstanding and, after each response,
  waits at least 8 ``ring_clk`` cycles before it sends the next command to
  the same engine.

Registers
~~~~~~~~~

All registers are 32 bits in the core domain. Bits outside a register's
fields read 0, and every field reads back as written. Counters wrap. A write
to a counter clears it. When a ring write and a counter increment meet in one
cycle, the write takes effect and that increment is lost. Writes to ID,
STATUS and TIME, and any access to an unmapped address, answer DECODE with
read data 0 and change nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x05E0_0100
     - identification
   * - 0x001
     - CTRL
     - RW
     - 0x0000_001B
     - [0] INSERT_V4, [1] INSERT_V6, [2] OPT82_PASS, [3] LEARN, [4] AGING
   * - 0x002
     - STATUS
     - RO
     - 0
     - [8:4] stash entries in use, [16:12] parked entries
   * - 0x003
     - PRESCALE_LO
     - RW
     - 0x3B9A_C9FF
     - PRESCALE [31:0], held in a shadow until PRESCALE_HI is written; a
       read returns the shadow
   * - 0x004
     - PRESCALE_HI
     - RW
     - 0
     - [3:0] PRESCALE [35:32]; a write commits both halves, and the committed
       PRESCALE applies at once, so the next tick comes within PRESCALE + 1
       cycles of the commit
   * - 0x005
     - TICK_SHIFT
     - RW
     - 0
     - [2:0]
   * - 0x006
     - SWEEP_RATE
     - RW
     - 0x0400
     - [15:0] cycles between sweep steps; values below 64 act as 64, and a
       new value applies from the end of the running period
   * - 0x007
     - LEASE_CLAMP
     - RW
     - 0x7FFE
     - [14:0] longest lease in ticks
   * - 0x008 to 0x00B
     - REMOTE_ID0 to 3
     - RW
     - 0
     - Remote-ID bytes 4k to 4k+3 of the shadow copy, byte 4k in [31:24]
   * - 0x00C
     - REMOTE_ID_LEN
     - RW
     - 0
     - [4:0] R, 0 to 16 (larger values act as 16); a write commits the shadow
       bytes and R together
   * - 0x00D
     - TIME
     - RO
     - 0
     - [15:0] time base
   * - 0x010
     - FRAMES_IN
     - RC
     - 0
     - frames that began with ``sof`` and ended with ``tlast`` on ``s_axis``,
       dropped ones included
   * - 0x011
     - FRAMES_OUT
     - RC
     - 0
     - frames that ended with ``tlast`` on ``m_axis``
   * - 0x012
     - DROP_OVERSIZE
     - RC
     - 0
     - frames over 2,048 bytes
   * - 0x013
     - DROP_SPOOF
     - RC
     - 0
     - server or relay messages from upstream
   * - 0x014
     - DROP_OPT82
     - RC
     - 0
     - upstream DHCPv4 already holding option 82
   * - 0x015
     - DROP_MALFORMED
     - RC
     - 0
     - malformed DHCP frames
   * - 0x016
     - DROP_REFUSED
     - RC
     - 0
     - frames dropped because their learn was refused
   * - 0x017
     - DROP_CUT
     - RC
     - 0
     - frames cut by ``sof`` or a reset
   * - 0x018
     - LEARNS
     - RC
     - 0
     - new bindings
   * - 0x019
     - RENEWALS
     - RC
     - 0
     - learns of bound keys
   * - 0x01A
     - REFUSALS
     - RC
     - 0
     - refused learns
   * - 0x01B
     - REMOVALS
     - RC
     - 0
     - removes that invalidated a binding
   * - 0x01C
     - EVICTIONS
     - RC
     - 0
     - expired bindings evicted by the sweep
   * - 0x01D
     - LOOKUPS
     - RC
     - 0
     - accepted lookups
   * - 0x01E
     - HITS
     - RC
     - 0
     - lookups that hit

The insertion settings (CTRL bits 0 to 2 and the committed Remote-ID) are
taken for each frame when its walk starts, so a write during traffic never
changes a frame already being walked or sent.
