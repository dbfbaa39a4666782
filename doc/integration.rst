Integration notes
=================

The BNG carries 32 instances of ``dse``, one for each subscriber-port group.
Each sits between its group's classifier (west) and the forwarding (east),
serves source-guard lookups to the data plane (north), and joins the register
ring of all 32 engines (south). The block is delivered flat and hard, so
everything below is seen at its pins. Behaviour at the ports and the register
map are specified in *Interface of the DHCP snooping engine*, and the sizes
quoted here come from the *Design plan of the DHCP snooping engine*. The
figures come from the routed and extracted block of the signed-off frozen
build R29 (see the runs table); the late-kit ECO build has not been rebuilt
on it. The macro timing
and power rest on the kit's typical-only fakeram views with a doubled derate,
so every figure that touches an SRAM is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Place
     - Frequency
     - Source
   * - ``clk``
     - southwest corner
     - 1.0 GHz
     - the chip's clock spine, tapped at the corner pin
   * - ``ring_clk``
     - south edge, west half
     - 200 MHz
     - the ring clock, asynchronous to ``clk``

- The block builds its own ``clk`` tree from the corner pin. The spine tap
  must therefore sit at that corner. Insertion delay and skew of the
  extracted frozen build (R29, ``scripts/clock_check.tcl``), slowest
  register or SRAM pin:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Insertion (ps)
       - Skew (ps)
     * - SS
       - 387.2
       - 85.8
     * - TT
       - 316.9
       - 75.1
     * - FF
       - 281.9
       - 70.5

  The specification's limit is 350 ps of insertion and 80 ps of skew, so the
  insertion at SS is 37.2 ps over and the skew 5.8 ps over at SS. The
  Liberty views give the tree from the clock pin as 265.1 to 359.8 ps at SS,
  214.7 to 295.8 ps at TT and 188.9 to 263.9 ps at FF (rise, R29). The Liberty views carry the tree as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin.
- Port delays are measured from the mean clock arrival at the block's
  registers, not from the pin. The Liberty view carries the tree's insertion
  delay, so chip timing sees it on every port path.
- ``ring_clk`` runs the ring node only. It needs no phase relation to ``clk``,
  but neighbouring engines on the ring must see it with little skew (see
  *Register ring*).
- In scan shift both clocks come from the tester at 100 MHz.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, asynchronous at the pin, and synchronized inside the block. Their minimum
lengths are those of the interface specification, section *Minimum reset
lengths*.

- At power-up both are held low until both clocks run, then released in any
  order.
- After ``rst_n`` rises, the engine clears its table for 256 ``clk`` cycles.
  Frames and lookups wait on their ready signals, and ring commands are
  answered ERROR until the ring node sees the core free, within about 20 ns
  of the clear ending.
- A core reset of one engine leaves its ring node forwarding, so engines can
  be reset one at a time while the ring serves the other 31.
- A ring reset aborts any access in flight without a response and leaves
  frames and lookups running. It is normally applied to all 32 ring nodes
  together, with the ring master's own reset.
- In ``test_mode`` the reset synchronizers are bypassed and the tester drives
  the resets directly.

Register ring
-------------

The 32 engines form one daisy chain, ``ring_out`` of each to ``ring_in`` of the
next, with the ring master closing the loop. The engine that the master's
output reaches first takes HOP 0, the next HOP 1, and so on to HOP 31. The
master must follow these rules.

- Keep one command outstanding, and after each response wait at least eight
  ``ring_clk`` cycles before the next command to the same engine. The node
  needs them to see the core's acknowledge fall before it takes a new
  command, and a command sent earlier may be answered BUSY.
- Retry a command answered BUSY or ERROR. ERROR means the engine's core is in
  reset or clearing its table, which lasts under 300 ns after its reset.
- Time out a command with no response. A ring reset drops the command in
  flight, and a write that was open may or may not have taken effect, so
  read the register back before repeating it.

Each engine delays a passing word by two ``ring_clk`` cycles and answers its
own command within 12 cycles (the specification's limit), so with an idle ring
a response returns to the master 2 x 31 + 12 = 74 cycles (370 ns) after the
command leaves, whichever engine it addresses. The longest access measured in
the testbench is 7 cycles, which gives 69 cycles. A timeout of 100 cycles
leaves margin for the master's own registers and wiring.

The ring ports have 2.5 ns of the 5 ns period outside the block, and
``ring_out`` is driven from flops. The wire between neighbours and the
``ring_clk`` skew between them must fit in that 2.5 ns.

Source-guard port
-----------------

- The ``sg_`` pins are on the north edge over the centre of the block. They
  have 550 ps outside the block in each direction, because the data plane is
  across the die.
- A request transfers on ``sg_req_valid`` and ``sg_req_ready``. Its response
  comes exactly six ``clk`` cycles later with no ready, in order, so the data
  plane must take a response every cycle and never has more than six
  requests in flight.
- ``sg_req_ready`` is driven from a flop. It is low in at most one cycle in
  eight in normal operation, so at least 875 of every 1,000 offered requests
  are accepted. The testbench's workload run, with a request offered every
  cycle, accepts 969 of every 1,000 and answers each after 6 cycles. It is
  also low during a core reset and the clear after it, and ``s_axis_tready``
  rises two cycles after it at the end of the clear.
- Requests accepted before a core reset are still answered, as misses, so a
  count of outstanding requests stays correct across a reset.
- When a lookup must see a binding learned from a given frame is set out in
  the interface specification, section *Visibility and ordering*.

Frame streams
-------------

- ``s_axis`` enters on the west edge with 400 ps outside the block, and
  ``m_axis`` leaves on the east edge with 450 ps. Both are 256-bit streams with
  ``tkeep`` and ``tlast``, and every output is driven from a flop.
- ``s_axis_tready`` comes from a flop behind a skid buffer, and
  ``m_axis_tready`` only loads the egress register slice, so neither adds a
  combinational path between neighbours.
- The classifier must remove the VLAN tags and pass the port and both VLAN IDs
  in ``tuser``, with ``sof`` on the first beat and ``dir`` giving the
  direction. The layout is in the interface specification, section *Frame
  streams*.
- On ``m_axis`` the sideband is repeated on every beat. A frame cut by a core
  reset is never completed, and the next frame starts with ``sof`` set. The
  forwarding logic must discard an open frame when a beat with ``sof``
  arrives, just as the engine does on ``s_axis``.
- The engine can hold a frame while its learn is resolved, so ``s_axis`` may
  see back-pressure during bursts of server answers. Frames are never dropped
  for this.
- An 11-beat DHCPv4 ACK takes 24.7 cycles and an 11-beat DISCOVER with
  option 82 takes 26.5 cycles, measured on the frame path alone with every
  learn answered at once. The first beat leaves 43 and 46 cycles after the
  first beat enters. The rate with the learner in the path has not been
  measured.

Scan and test pins
------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - In use
     - On the tester
   * - ``test_mode``
     - tied 0
     - 1, bypasses the reset synchronizers
   * - ``scan_en``
     - tied 0
     - 1 to shift, opens every clock gate and holds the SRAM enables low
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - unused
     - chains 0 to 7, clocked by ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - unused
     - chain 8, clocked by ``ring_clk``

- The test pins are on the south edge, west half. Shift runs at 100 MHz with
  4.0 ns outside the block on every port.
- In the placed build the ``clk`` chains hold about 1,194 flops each and the
  ring chain 131, 9,686 flops in all. The netlist view will give the exact
  order.
- Every chain stage inverts, because the scan flop has only an inverted output.
  Patterns must allow for it.
- The SRAM macros are not covered by scan and the block has no memory test of
  its own, so the macros need a chip-level test if one is required.

Hand-off views
--------------

``make views`` writes the views from a routed database into the build's
``views`` folder, for the frozen build (``build/dse``) and, with
``VIEWS_BUILD=build/dse_eco``, for the ECO build. Each view is checked against
the database it came from when it is written.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``dse.gds``
     - the layout of cells and wiring. The kit ships no layout for the
       fakeram macros, so they appear only as placed references, to be
       replaced by the real memories at the chip level
   * - ``dse.lef``
     - the abstract: outline, pins on their edges, obstructions on M1 to M7,
       supply pins on M9
   * - ``dse_SS.lib``, ``dse_TT.lib``, ``dse_FF.lib``
     - one timing model per corner, each written in a session with only that
       corner loaded and without port driving cells, so that the chip's own
       drivers apply. The models carry the clock tree's insertion delay and no
       OCV derate, and hold the arcs of both modes, since ``scan_en`` and
       ``test_mode`` are left free. VDD and VSS appear as pins without arcs
   * - ``dse.v``, ``dse_pg.v``
     - the netlist without fill, tap and decap cells, and with every cell and
       the supply pins for LVS
   * - ``dse_SS.spef``, ``dse_TT.spef``, ``dse_FF.spef``
     - parasitics of the routed layout. The kit's extraction rules hold one
       process model, so the three files hold the same extraction
   * - ``dse_func.sdc``, ``dse_shift.sdc``
     - the block's constraints for each mode. The port budgets count from a
       register clock pin at the mean clock arrival, so they apply to the
       netlist with its SPEF. With the Liberty view, count them from the clock
       pin plus the mean arrival (R29: ``clk`` 308.5, 249.7 and 219.9 ps at
       SS, TT and FF in ``func``, with the port driver)

The views of the frozen build (R29, ``make views-one`` at 67eb64a) pass
their checks: the abstract is 235.008 x 146.88 um with 882 pins, the netlist
holds 67,812 instances, each SPEF holds 69,301 nets, and the worst ``clk``
clock-to-output of the Liberty views is 609.0, 471.8 and 396.8 ps at SS, TT
and FF (``ring_clk`` 243.4, 177.6 and 141.4 ps). The late-kit ECO build has
not been rebuilt on this frozen build, so it has no views at main.

Instances per BNG
-----------------

- 32 instances, each 235.008 x 146.88 um (0.0345 mm2) including a 2.16 um
  margin around the core, or about 1.10 mm2 in all.
- 94.1 mW each on the testbench's workload run at TT (R29 sign-off), of which
  76.4 mW is in the SRAMs, a figure that rests on their typical-only views,
  and 6.8 mW in the clock tree; about 3.0 W for all 32.
- Each instance needs its own ``clk`` spine tap at its southwest corner. A
  mirrored placement moves that corner, and the tap must follow it.
- The 2% static IR-drop limit is the block's own, measured from its M9 supply
  pins: 1.95% (13.7 mV) on VSS in R29, at a clock leaf buffer near the
  top edge (108.5 um, 143.1 um). The drop in the chip's grid down to those pins adds to it and
  must be budgeted at the chip level.
- M8 and M9 inside the outline carry the block's supply only, and M1 to M7
  its own signals, so chip signals route around the block.
