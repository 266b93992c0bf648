Masbate-HDU specification
=========================

Masbate-HDU is the eBPF helper-call dispatch unit of an XDP offload NIC. It
takes helper calls from the 32 packet cores, sends each call to one of three
shared accelerators (checksum difference, timestamp and redirect) and returns
the 64-bit result to the calling thread. The block is built in ASAP7 at
893 MHz as eight identical hardened tiles (``hdu_tile``) and a top level
(``hdu_top``). The top holds the crossbars, the allocator, the routing table
and the AXI4-Lite register file. About 206,000 cells are placed
(8 x 23,500 in the tiles and 18,400 of the top's own, as planned), of which
about 41,900 are unique. The second assembled-call register per core port,
which the throughput goal needs, grew the synthesized tile to 26,733 cells,
and the top synthesizes to about 29,500 cells of its own (see the run
records).

This document describes revision 2 of the block, which release 1.4
delivers. Revision 2 adds a clear of the three event counters by a register
write, reads ``0x4844_5502`` from ``ID`` and closes the tiles' call ports
before their routing tables clear in an ``axil_aresetn`` reset alone
(section Revision 2). Its tiles, outline and pins are those of release 1.1.

.. list-table:: Revision 2 against revision 1
   :header-rows: 1

   * - Item
     - Revision 1 (releases 1.0 to 1.1)
     - Revision 2 (from release 1.2)
   * - ``ID``
     - ``0x4844_5501``
     - ``0x4844_5502``
   * - ``COUNT_TIMEOUT``, ``COUNT_LATE``, ``COUNT_STRAY``
     - read-only, cleared by ``rst_n``
     - also cleared by a write with any strobe set, at the write's
       acceptance edge
   * - Tiles, pins, outline, clock tree structure, timing budgets
     - as listed below
     - unchanged

The ports, the register map and the outcome of each case in which requests
meet are given in *Masbate-HDU interface*. This document gives the
architecture behind them, and the sizes and budgets that the implementation
is built to.

.. list-table:: Levels and names
   :header-rows: 1

   * - Item
     - Name
   * - Levels (sign-off configurations)
     - ``hdu_tile``, ``hdu_top``
   * - Tile instances
     - ``u_tile0`` to ``u_tile7``, instantiated by name. Tiles 0 to 3 form
       the north row from west to east, tiles 4 to 7 the south row.
   * - Sizing parameter
     - ``CALLS_IN_FLIGHT``, planned at 16, accepted from 8 to 20
   * - Clocks
     - ``clk`` (1.1198 ns), ``clk_axi`` (generated, divide by 2,
       2.2396 ns), ``scan_clk`` (port ``clk`` in shift mode, 10 ns)
   * - Modes
     - ``func``, ``shift``
   * - Resets
     - ``rst_n`` (core domain), ``axil_aresetn`` (AXI4-Lite domain), both
       active low and synchronous

Units
-----

Tile t serves cores 4t to 4t+3. It contains the following units.

* Call assembly, one per core port. It has two assembly registers, so that
  the core can send its next call while the previous one waits for issue.
  Each holds the three beats of a call, checks the reserved field and the
  helper ID range, looks the helper ID up in the tile's copy of the routing
  table (16 entries of ``{valid, port[1:0], helper_id[13:0]}``) and starts a
  timeout counter when the last beat is accepted. A malformed or unrouted
  call completes here.
* A weighted fair arbiter across the four core ports, with per-core weights
  from the register file.
* The call table of ``CALLS_IN_FLIGHT`` slots. Each slot holds its state,
  thread, core port, helper ID, generation, timeout counter and a 64-bit
  result, and the table has three result write ports.
* The outbound tagger, which is the output register ``{slot, generation,
  helper_id, args}`` together with the granted port.
* Return tag match and writeback. Three return lanes are matched against
  slot and generation, and one writeback arbiter per core port also takes
  the calls that complete in call assembly.

The top contains eight column registers (one beside each tile), the
allocator, the 8-to-3 request crossbar, the 3-to-8 return crossbar, the
register file and the clock divider. The request crossbar is built as three
AND-OR lanes, one per accelerator port, each ending in a credit-counted
output FIFO at the east edge. The return crossbar is three lanes that are
broadcast west to all tiles. The register file holds the master routing
table, ``TIMEOUT``, the weights, ``CONTROL`` and the event counters. Each
routing-table write is broadcast to the eight copies in the tiles. Software
reads the master table only.

Formats
-------

Calls, writebacks, accelerator requests and responses have the formats given
in *Masbate-HDU interface*. Inside the block, a tile sends and receives the
7-bit tag ``{slot[4:0], generation[1:0]}``. The top prepends the tile number
of the column register that carries the call, and it decodes the tile field
of a response into the ``return_valid`` bit of that tile. The eight tiles
therefore stay identical. The 5-bit slot field allows up to 32 slots, which
covers the accepted range of ``CALLS_IN_FLIGHT``.

Request path
------------

The table follows one call without contention. Cycle 0 is the cycle in which
the last beat is accepted, and each row names what is loaded at the end of
that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Action
   * - 0
     - Tile, call assembly
     - Beat 2 is accepted into the assembly register. The route was looked
       up when beat 0 was accepted, and the timeout counter starts.
   * - 1
     - Tile and allocator
     - The tile's ``alloc_request`` reaches the allocator at the strip
       centre. The three arbiters grant and update their pointers, and the
       grant is registered in the tile.
   * - 2
     - Tile, issue
     - The weighted fair arbiter picks one of the candidates for the granted
       port, a slot is allocated and the output register is loaded.
   * - 3
     - Top, column register
     - The call is registered in the strip beside its tile.
   * - 4
     - Top, request lane
     - The AND-OR lane of the granted port writes the call into that port's
       output FIFO at the east edge.
   * - 5
     - Accelerator port
     - ``acc_req_valid`` is high with the call.

The path takes five cycles against the limit of six. The sixth cycle is kept
as a spare register stage for the request lane, to be used if placement
shows that the lane cannot cross the strip in one cycle.

No stage between the grant and the port can stall. Each port therefore has
an output FIFO, and its arbiter grants only against a count of free FIFO
entries (credits). A call granted in cycle g is written into the FIFO at the
end of cycle g+3 and can leave in cycle g+4, and the allocator sees the
freed entry in cycle g+5. A grant thus holds its credit for five cycles,
and with five entries and five credits a port can still take a call in
each cycle. With the spare lane stage in use, the depth and the credit count
become six. When ``acc_req_ready`` falls, the calls already granted collect
in the FIFO and none is lost.

Return path
-----------

Cycle 0 is the cycle in which the response is accepted at the accelerator
port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Action
   * - 0
     - Top, east edge
     - The response is registered at the east edge.
   * - 1
     - Top, return lane
     - ``{tag, result}`` is broadcast west on the lane of its port. The tile
       named by the tag field registers it.
   * - 2
     - Tile, writeback
     - The tag is matched against slot and generation. If the core's
       writeback register is free, the result is loaded into it and the
       slot is freed. Otherwise the result is written into the slot.
   * - 3
     - Core port
     - ``core_wb_valid`` is high with the result.

A tile takes up to three responses a cycle, one from each lane, so
``acc_rsp_ready`` is high whenever the core domain is out of reset. When
three results for one core arrive together, one goes straight to the
writeback register and the other two follow from their slots in cycles 4
and 5, which meets the limit of five. The writeback arbiter must give a
result that arrives on a lane a direct path into a free writeback register
to keep this latency.

Event counters
--------------

The event counters sit in the top beside the register file. Each tile
registers its events of a cycle (timeouts, late and stray responses), the
two rows are summed in a register each, the two row sums in one more, and
the sum is added to the counters. The path has no stall and no choice in
it, so every event reaches its counter a fixed number of ``clk`` cycles
after it shows at the ports. The table counts from the ``clk`` edge that
the interface names (*Masbate-HDU interface*, sections Accelerator response
port and Clearing the event counters): an event "counted at edge A+5" is
one of the events that its counter adds at that edge.

.. list-table:: From the ports to the counters
   :header-rows: 1

   * - Event
     - Edge at the ports
     - Counted at edge
   * - Stray response (``COUNT_STRAY``)
     - A: ``acc_rsp_valid`` and ``acc_rsp_ready`` high
     - A+5
   * - Late response (``COUNT_LATE``)
     - A: ``acc_rsp_valid`` and ``acc_rsp_ready`` high
     - A+5
   * - -ETIMEDOUT (``COUNT_TIMEOUT``)
     - E: the -ETIMEDOUT is loaded into the writeback register, so
       ``core_wb_valid`` shows it from edge E on
     - E+3

A response accepted at edge A passes the east-edge register (A), the tile's
lane register (A+1), the tag match and the tile's event register (A+2), the
row sum (A+3), the sum of the rows (A+4) and the counter (A+5). A -ETIMEDOUT
is counted by the tile's event register in the cycle in which it is loaded
into the writeback register (E), then passes the row sum (E+1), the sum of
the rows (E+2) and the counter (E+3).

A call whose last beat is accepted at edge L expires at edge L + ``TIMEOUT``
(*Masbate-HDU interface*, section Timeout). Whether it is still in call
assembly or already in a slot of the call table, its -ETIMEDOUT is loaded
into a free writeback register two edges later, at edge L + ``TIMEOUT`` + 2,
and so is counted at edge L + ``TIMEOUT`` + 5. A call that a grant issues in
the cycle in which it expires is loaded one edge later, at L + ``TIMEOUT`` + 3,
and counted at L + ``TIMEOUT`` + 6. A writeback register that is busy or not
ready delays the load, and the count with it, by the cycles that it waits.

These figures were read from the RTL and checked in simulation with a probe
at the top's ports and counters: in the ``credit`` run each of 3,995
-ETIMEDOUT was counted three edges after its load, and no -ETIMEDOUT of the
``credit``, ``stall`` and ``timeout`` runs was loaded earlier than L +
``TIMEOUT`` + 2; in the first calls of the ``timeout`` run each stray and
late response was counted five edges after its acceptance. The testbench
checks the figures at the ports (*Masbate-HDU testbench*, section Counter
clears).

Call table
----------

A slot is allocated when a call is issued and freed when its result moves
into the writeback register, which holds the thread and the value itself.
The generation of a slot advances at every allocation. A call carries the
timeout counter that it started in call assembly into its slot, and the
timeout counts from its last beat.

.. list-table:: Slot states
   :header-rows: 1

   * - State
     - Meaning
     - Counted in ``HELD``
   * - Free
     - Available for the next issue.
     - no
   * - In flight
     - Issued and waiting for its response.
     - no
   * - Result held
     - A result waits for the core's writeback register.
     - no
   * - Timed out, pending writeback
     - The timeout expired. -ETIMEDOUT waits for the writeback register, and
       the slot waits for the late response.
     - yes
   * - Timed out, held
     - -ETIMEDOUT has been written back. The slot waits for the late
       response.
     - yes

.. list-table:: Slot transitions
   :header-rows: 1

   * - From
     - Event
     - To
   * - Free
     - A granted call is issued into the slot.
     - In flight
   * - In flight
     - On-time response, writeback register free
     - Free (the result goes to the writeback register)
   * - In flight
     - On-time response, writeback register busy
     - Result held
   * - In flight
     - Timeout expires with no response in the same cycle
     - Timed out, pending writeback
   * - Result held
     - The result moves into the writeback register.
     - Free
   * - Timed out, pending writeback
     - -ETIMEDOUT moves into the writeback register.
     - Timed out, held
   * - Timed out, pending writeback
     - Late response (dropped and counted in ``COUNT_LATE``)
     - Result held, with -ETIMEDOUT as the result
   * - Timed out, held
     - Late response (dropped and counted in ``COUNT_LATE``)
     - Free
   * - Any
     - ``rst_n``
     - Free

When a response and the expiry of its slot fall in the same cycle, the
response wins and the thread gets the result. A response whose generation
differs from the slot's, or that names a slot that is free or already holds
a result, is a stray. It is dropped, counted in ``COUNT_STRAY``, and leaves
the slot as it was. ``COUNT_TIMEOUT`` counts a -ETIMEDOUT when it is loaded
into a writeback register, whether it comes from the call table or from call
assembly.

Because a timed-out slot stays out of the free pool until its late response
arrives, a tag is never live twice, however often one slot times out. The
2-bit generation alone could not guarantee that, since it wraps after four
allocations.

A slot counts against the core port that issued its call from issue until
its result or its -ETIMEDOUT moves into the writeback register. A slot that
is timed out and held no longer counts, because its thread has been
answered. One core port may hold at most ``CALLS_IN_FLIGHT`` - 3 counted
slots (13 at the planned size). A core that holds ``core_wb_ready`` low then
cannot take the slots of the other three.

Issue and the request vector
----------------------------

Only the older of the two assembled calls of a core port is a candidate for
issue, so the calls of one core port are issued in the order in which they
were assembled. A tile requests port p (``alloc_request[p]``) when a core
port below its slot cap has a candidate for port p, and a free slot remains
after the issue that the registered grant is making in the same cycle. The
candidate that the registered grant is issuing is left out of the vector,
and the younger call of the same core port takes its place if that core port
stays below its cap after the issue. Without these exclusions, a tile with
one free slot and two ready cores would be granted twice. Because a core port
can issue in two cycles running, the cap that the arbiter sees counts the
issue of the current cycle.

A grant always issues a call, because the allocator has already taken a credit
for it. Each assembled call has its own timeout. A call in assembly whose
timeout expires in cycle t therefore drops its request in cycle t. A grant
registered at the end of cycle t-1 can still pick it in cycle t, and the
call is then issued. It keeps its expired counter and times out in the call
table in the next cycle, and its slot waits for the late response. Only if
no grant took it does the call complete with -ETIMEDOUT from call assembly,
in cycle t+1.

Allocator
---------

The allocator sits at the strip centre and holds three round-robin arbiters,
one per accelerator port. Each arbiter has a pointer that names the tile
with the highest priority, and after a grant the pointer moves to the tile
after the one granted. In each cycle the arbiters are evaluated one after
another, in a port order that rotates each cycle (0, 1, 2, then 1, 2, 0,
then 2, 0, 1). An arbiter skips the tiles that an earlier port has already
granted in that cycle, and a tile therefore gets at most one grant a cycle.
An arbiter grants only while its credit count is above zero. Grant and
pointer update happen in the same cycle.

The rotation alone can starve a tile. When an arbiter finds that the
requesting tile its pointer selects has already been granted by an earlier
port, it grants the next requesting tile but keeps its pointer on the
skipped tile, and it is marked. A marked port goes first in the order of
the following cycles, the oldest mark first, ahead of the rotating order.
The mark is cleared when the port grants that tile or the tile drops its
request to that port. The order is computed from the registered marks at
the end of the previous cycle, and the rule adds only the order select to
the allocation loop.

A port that is skipped again while marked keeps the age of its first mark,
and marks set in the same cycle keep the order in which their ports were
evaluated.

While a port has credits, a tile that keeps its request to it is granted by
it within 32 cycles. A mark is served within three cycles of the skip,
because at most two older marks go ahead of it, so each tile that the
pointer reaches costs at most four cycles. At most seven tiles stand before
the waiting tile, which gives 8 x 4 = 32 cycles.

Clocks, resets and modes
------------------------

``clk`` enters at the southwest corner. ``clk_axi`` is ``clk`` through a
clock gate (``hdu_clock_gate``) whose enable is a divider register that
toggles each ``clk`` cycle. Its rising edges therefore coincide with
alternate rising edges of ``clk``, and paths between the two clocks are
timed as one clock family.

The divider runs freely. Neither reset alone stops it, and the phase that
the NIC has aligned to stays the same across either reset. ``axil_aresetn``
is brought into ``clk`` by a two-register synchronizer
(``hdu_synchronizer``), and the divider alone decides when the AXI4-Lite
domain is reset and released. The domain's reset is a ``clk`` register of
the divider, ``axil_reset_n``, that takes the request ``axil_release`` only
at ``clk_axi`` edges and is asserted at once when the gate stops. The
register file holds its handshake outputs low while it is asserted, since
its own registers see no edge while the gate is stopped. All of the
divider's state is in ``clk`` and follows from the two resets, so a joint
reset leaves the divider, the AXI4-Lite ports and, from the first
``clk_axi`` edge of the restart, the whole domain known whatever state they
started from.

The divider is stopped only while both resets are asserted. It first holds
``axil_release`` low for four ``clk`` cycles, in which the AXI4-Lite domain
sees at least two ``clk_axi`` edges and takes its synchronous reset, and
then closes the gate and holds ``axil_phase`` at 0. When either reset is
released the divider restarts, and it keeps ``axil_release`` low for four
more ``clk`` cycles, so that the domain takes its reset again from the new
phase before it is released. The gate never passes two consecutive ``clk``
edges, so every path that starts at a ``clk_axi`` register has a full
``clk_axi`` period in every state. The formal proof in ``tests/formal``
shows this, and that neither ``axil_phase`` nor ``axil_reset_n`` ever
changes at a ``clk`` edge that is followed by a ``clk_axi`` edge, which the
multicycle paths from both registers to ``clk_axi`` rely on.

The path from ``axil_aresetn`` into the synchronizer is timed under a
maximum delay of one ``clk_axi`` period (2,239.6 ps) from the clock's source
edge. Because the port's 1,000 ps input delay counts from the mean
``clk_axi`` arrival, this leaves the path in the block about 700 ps at SS.
The path keeps its hold check. The sign-off configuration lists it as
a synchronizer crossing.

``axil_phase`` is a ``clk`` register that toggles at each ``clk`` edge that
the divider's gate passes, that is at each ``clk_axi`` edge. The NIC
samples it at core rate, and it is therefore timed on ``clk`` with an output
budget of 450 ps in addition to the 1,000 ps AXI4-Lite budget on
``clk_axi``. The 1,000 ps
budget alone would let the new value arrive after the next ``clk`` edge on a
slow part and before it on a fast part. When the NIC first sees a new value
at a ``clk`` edge, the next ``clk`` edge is a ``clk_axi`` edge. While the
divider is held by a joint reset, ``axil_phase`` is held at 0, and the NIC
must align to it after the joint reset has ended.

``rst_n`` is registered twice in the top, and each tile registers it once
more. It resets the tiles, the column registers, the allocator, the credit
counters, the output FIFOs, the return lanes and the event counters. It
leaves the register file, the routing-table copies and the divider alone.
The copies and the path that writes them are reset only by the AXI4-Lite
domain, and a table write during ``rst_n`` still reaches them. The
accelerators and the call and writeback interfaces of the packet cores must
be reset with ``rst_n`` as well (see *Masbate-HDU integration notes*).

``axil_aresetn`` alone resets the register file, the master routing table
and the copies. ``CONTROL.enable`` then reads 0, which holds all
``core_req_ready`` bits low until software has written the table and set
``enable`` again. No call is accepted while the table behind it is in
reset. Calls already assembled, issued or held go on and complete. Each
keeps the timeout that it took with its last beat, and the calls still
waiting to issue are issued under the reset weights.

The minimum reset lengths are given in *Masbate-HDU interface*, section
Reset behaviour. They are set against the longest path that each reset must
clear, counted in the following table.

.. list-table::
   :header-rows: 1

   * - Reset
     - Longest path to clear
     - Edges needed
     - Minimum
   * - ``rst_n`` alone
     - Two top registers, the tile register, then one edge in the tile
       logic
     - 4 ``clk``
     - 8 ``clk``
   * - ``axil_aresetn`` alone
     - Two synchronizer registers, ``axil_release``, ``axil_reset_n`` at the
       next ``clk_axi`` edge, then one ``clk_axi`` edge in the register file
     - 7 ``clk``
     - 8 ``clk_axi``
   * - Both
     - The later reset through its registers, ``axil_release``, four
       ``clk`` cycles of the divider's count and one edge to stop the
       divider, with the synchronizer one edge late
     - 10 ``clk``
     - 16 ``clk`` together

In ``func`` mode ``clk`` and ``clk_axi`` run and ``scan_en`` is 0. In
``shift`` mode ``scan_en`` is 1, all clock gates pass the clock through
their test enable (the divider's gate included), both resets are held inactive
by case analysis, and the tester drives ``clk`` at up to 100 MHz,
asynchronous to the functional clocks. ``CONTROL.gate_override`` holds all
gates open in ``func`` mode for the power-virus run.

Scan
----

The design has full scan. Flops are mapped to scan flops after the
floorplan and stitched by location after global placement, in chains of
about 1,000 flops. A tile has about 4,100 flops in four chains. The top has
about 8,800 in eight chains, mainly the output FIFOs (3 x 5 x 344 = 5,160)
and the column registers (8 x 344 = 2,752). That makes 40 chains, whose
ports are all on the west edge. ``scan_en`` is driven through a buffer tree.

At the top the tree is built in a flow stage of its own between the scan
stitch and the clock tree. A buffer at the west pin drives a trunk along the
strip centre, one buffer for each 48 um section, so that eight sections span
the 383.8 um block. Each section's trunk buffer feeds the leaf buffers whose
sinks lie in that section. A leaf buffer drives the enable pins of one row
segment, 20 um wide and 16 rows (4.32 um) high, and a segment that holds more
than 24 pins is split into equal leaves along x. Each tile's ``scan_en`` pin
has a buffer of its own beside it, since the tile distributes the signal
internally. Where a section has more leaves than its trunk buffer can take,
they are halved across their longer side until each group fits within
60 um and 23 loads, and every half gets a branch buffer. Leaf and branch
buffers are placed at the centroid of their loads and then legalized.

.. list-table:: Scan enable tree at the top
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Fanout of any tree net
     - 24
     - 24 enable pins at up to 1.03 fF each at SS, about 25 fF, plus the
       wire of one segment stay well within a BUFx4
   * - Row segment
     - 20 um by 16 rows
     - the 9,007 pins outside the tiles fill 257 segments, 35 on average,
       so most segments take one or two leaves
   * - Trunk section
     - 48 um
     - eight buffers from the west pin to the east band
   * - Branch span
     - 60 um
     - the east band's leaves spread over the whole 237.6 um height, and one
       net over that height stayed at 158 ps even from a BUFx16f
   * - Slew target on placement estimates
     - 120 ps
     - leaves room under the kit's 320 ps limit for the routed wire and for
       the sign-off extraction

Each buffer is sized, from the leaves up, to the smallest of BUFx4, BUFx6f,
BUFx8, BUFx12f and BUFx16f (RVT) that keeps every load under the target.
Both timing modes hold ``scan_en`` by case analysis, and the timer then
reports the slew of an ideal edge on the held nets, so repair never sees
them. The stage therefore times the tree with the case analysis removed,
and marks its nets and buffers ``dont_touch`` so that later repair neither
resizes nor rebuffers them.

Floorplan
---------

The tiles are square and start at 60% utilization. Their cell area is
estimated as follows.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area each
     - Area
   * - Scan flops
     - 4,100
     - 0.36 um\ :sup:`2`
     - 1,476 um\ :sup:`2`
   * - Other cells
     - 19,400
     - 0.085 um\ :sup:`2`
     - 1,649 um\ :sup:`2`
   * - Tile
     - 23,500
     -
     - 3,125 um\ :sup:`2`

At 60% the tile needs 3,125 / 0.6 = 5,208 um\ :sup:`2`, a square of 72.2 um,
which is rounded up to 73 um. The floorplan script derives the square from
the netlist after the scan swap, so the tile of 26,733 cells (5,811 flops)
came out at 84.9 x 85.1 um, and the block grows with it. The tile routes signals on M1 to M5 and its
power grid ends on M6. Its core pins are on the edge that faces its cores,
and everything else is on the edge that faces the strip. Pins sit on M3 and
M5, whose 36 nm and 48 nm pitches give 48.6 tracks per um, or about 3,550
over a 73 um edge. North-row tiles are the south-row master mirrored about
the x axis.

.. list-table:: Tile pins per edge
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
   * - Core-facing
     - four call ports (4 x 130) and four writeback ports (4 x 74)
     - 816
   * - Strip-facing
     - allocation (6), issue (344), return lanes (216), configuration (34),
       table writes (23), events (12), ``clk`` and ``rst_n`` (2), scan (9)
     - 646
   * - East and west
     - none
     - 0

The core-facing edge uses 23% of its pin tracks and the strip-facing edge
18%.

The strip between the rows is sized by its horizontal wiring. At the east
end it carries the three request lanes (3 x 344 = 1,032 wires), the three
return lanes (3 x 74 = 222) and the configuration and table-write broadcast
(57), which comes to 1,311 wires. M4 (48 nm pitch) and M6 (64 nm pitch)
give 36.5 horizontal tracks per um, and at 60% use the strip needs
1,311 / (36.5 x 0.6) = 60 um.

.. list-table:: Block size
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - Width
     - west band 8 um, four tiles 4 x 73 um, three channels 3 x 6 um, east
       band 22 um
     - 340 um
   * - Height
     - south band 4 um, south row 73 um, strip 60 um, north row 73 um, north
       band 4 um
     - 214 um

The west band carries the clock trunk, ``rst_n`` and the scan ports. The
east band fans the lanes out to the accelerator and AXI4-Lite pins, and the
north and south bands hold the core port buffers. Plain channels stay
within 10 um. The tile pitch is 79 um across and 133 um between the rows.

.. code-block:: text

    north edge: cores 0-15
    [ tile 0 ][ tile 1 ][ tile 2 ][ tile 3 ] |
    [ strip: column registers, allocator, lanes, FIFOs ] | east band
    [ tile 4 ][ tile 5 ][ tile 6 ][ tile 7 ] |
    south edge: cores 16-31, clock at the southwest corner

The allocator sits at the strip centre. The output FIFOs (about 5,200 flops)
and the register file sit at the east end of the strip. The top routes
signals up to M7, and M8 and M9 carry power only.

Timing budgets
--------------

Setup is met at SS, 0.63 V, 100 C with 5% OCV and 34 ps uncertainty. Hold
is met at SS and FF with 8 ps uncertainty.

.. list-table:: Block ports
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - Core call and writeback
     - ``clk``
     - 450 ps
   * - Accelerator request and response
     - ``clk``
     - 560 ps
   * - AXI4-Lite
     - ``clk_axi``
     - 1,000 ps
   * - ``axil_phase`` (output)
     - ``clk`` and ``clk_axi``
     - 450 ps on ``clk``, 1,000 ps on ``clk_axi``

All tile ports are registered inside the tile except ``alloc_request`` and
``alloc_grant``. Of the 1,119.8 ps period, 34 ps go to uncertainty, which
leaves 1,085.8 ps to share between the tile and the top.

.. list-table:: Tile boundary budgets
   :header-rows: 1

   * - Tile pins
     - Budget at the pin
     - Inside the tile
     - Outside the tile
   * - Core call and writeback
     - 500 ps in and out
     - 585.8 ps
     - 450 ps outside the block, 50 ps for the band buffer and wire
   * - Other registered pins
     - 600 ps in and out
     - 485.8 ps
     - 600 ps for the top's register and up to about 300 um of lane
   * - ``alloc_request``
     - valid 300 ps after the edge
     - 300 ps
     - 520 ps shared with the grant
   * - ``alloc_grant``
     - arrives up to 820 ps after the edge
     - 265.8 ps
     -

Hold at the tile's registered pins is budgeted at 0 ps from the registers'
mean clock arrival, as at the block's ports. The tile adds a hold pad to a
port group where flat timing across the hierarchy finds that short. The pad
of each group is what its worst flat hold path, without the pad, lacks of
8 ps (the hold uncertainty), at FF and SS in both modes. ``make pad-sizes``
derives it from the flat timing of the signed-off runs and writes it into the
tile's SDC. Only the core inputs need a pad, of 22 ps, because their budget
counts from the block's ports, which share no clock path with the tile's
registers, so the top's clock tree and its derates count in full. The paths
to and from the top's registers share the tree with the tile down to the
column buffer or above, and the common-path credit leaves them enough. The figures are in the run records of release 1.1.

In ``shift`` mode every data port is budgeted on ``scan_clk`` with 0 ps of
hold from the registers' mean clock arrival. The register file is clocked
through the divider's gate, about 50 ps after that mean at FF, so the
AXI4-Lite inputs have the least hold room of any path in that mode. The top's
route stage therefore repairs hold against the shift constraints as well.
The top alone takes the mean over its own registers, while flat timing takes
it over the tiles' registers too. In the flat timing of R9 at FF the mean is
321.9 ps over the top's 8,973 registers and 316.1 ps over all 55,461, so the
flat budgets start 5.8 ps earlier. The shift hold margin of 12 ps is these
6 ps and the 5 ps of mission-mode hold margin, rounded up.

The registered pins give the top the larger share because the return lanes,
the configuration and the event counts run along the strip, while the tile
side is a register close to the pin. The allocation loop runs from the
tile's registers through ``alloc_request``, half the strip, the three chained
arbiters, half the strip back and ``alloc_grant`` into the tile's grant
register. A corner tile's pins lie about 150 um from the strip centre. Each
crossing is budgeted at 100 ps, an estimate from the kit's M4 and M6
resistance and capacitance, which leaves 320 ps of the top's 520 ps for the
three arbiters and the credit check. With RVT cells the loop was estimated at
about 1,165 ps against the 1,119.8 ps period, so the allocator is built of
LVT or SLVT cells. The placed figure for the loop is to be taken from the run
records.

Clock tree
----------

The trunk runs from the corner pin up the west band to the strip and then
along the strip centre, where an H-tree feeds the eight tile clock pins (at
the middle of each strip-facing edge) and the register groups of the top.

.. list-table::
   :header-rows: 1

   * - Path at the slow corner
     - Budget
     - Limit
   * - Corner pin to a tile clock pin
     - 400 ps
     -
   * - Tile clock pin to a tile flop
     - 180 ps
     -
   * - Corner pin to any ``clk`` flop
     - 580 ps
     - 595 ps
   * - Corner pin to any ``clk_axi`` flop
     - 580 ps plus up to 134 ps for the divider's gate and the register
       file's branch
     - 714 ps

Each tile clock pin has a buffer of its own at the strip edge, fed from the
H-tree's column buffer. The column registers beside the tiles hang on the same
column buffer, and the other top registers that exchange data with the tiles
(return lanes, allocator, register file) serve all eight and part from the
tiles' branches at the column buffers or above.

The top's own registers are balanced to the tile's internal latency, and
flat timing checks the result. Skew is held to 100 ps over all registers of
each clock and 80 ps inside a tile. Because a tile may use its full 80 ps,
the eight tile clock pins must be balanced within 20 ps of each other and
the top's registers must fall inside the tiles' latency range.

Power grid and IR drop
----------------------

Bumps on a 50 um pitch cover the block in a checkerboard of VDD and VSS and
are the only supply feeds. The power sources in analysis are the bump
positions on M9. M8 and M9 form the top's mesh, M7 carries straps and
signals, and the tiles' grids end on M6, where the top joins them.

The limit is 3% per rail at 1.25 times power-virus power, which is
3 / 1.25 = 2.4% at the virus power used in analysis. Drops at the two levels
add. The tile gets 0.4% from its M6 pins, and the top 2.0% from the bumps
to the tile pins. In the checkerboard the bumps of one rail are
50 x 1.41 = 71 um apart. Each bump is therefore modeled as feed points
spread over its pad on the M9 straps, and the M8 and M9 straps are sized for
the top's share from the first grid. The tile pitch (79 um and 133 um) is
not a multiple of 50 um, and each of the eight placements sees a different
bump alignment. The tile is therefore analyzed at all eight placements for
VDD and VSS. Hot spots under clustered clock buffers are cleared by
spreading those buffers and adding straps and vias, and the IR maps are kept
from before and after the repair.

In the tile the rails reach the grid only at the M2 to M5 via stacks under
the M5 straps, 5.4 um apart, so the drop peaks where many clock buffers sit
between two straps. The tile's flow estimates the drop at the virus load
after the clock tree is built. A mesh cell (the space between neighbouring
M5 and M6 strap pairs) is hot when either rail reaches 0.2% of the supply,
half of the tile's share. The clock buffers of hot mesh cells are moved
toward their loads and padded, and each cell that stays hot gets a strap
pair on M5 and M6 across its middle. The new M6 straps are not pins, so the
tile's abstract stays the same.

The sign-off analysis of the top takes each tile as one load at its centre,
so it cannot show how a placement lines up with the bumps. The placements
are therefore judged by a flat analysis (``make own-ir-flat``). It builds one
supply network of the top and the eight tiles with the tiles' own grids and
cells, feeds it at the bump points alone and gives every cell its power from
the virus runs of both levels. M8 and M9 take M7's sheet resistance, as in
the sign-off analysis, because the kit gives them none. At each placement the
drop of a tile cell is split into the tile's own drop, from the tile's
analysis with ideal M6 pins, and the rest, which is the drop at the tile's
pins. The worst cell of each placement and rail, scaled by 1.25, must stay
within 3%.

Hot-spot repair
~~~~~~~~~~~~~~~

The worst drop of the top lies over the east band, beyond the last bump
column, and the tiles draw most of the current through their M6 pins.
Without the repair, the drop at the supply pins of every tile lies within
15% of the worst tile's (5.6 to 6.6 mV at virus power, run R44), so every
tile is strapped, not only the worst. After
the clock tree is built, the flow adds one M7 strap in each gap of the mesh's
M7 and one M8 strap in each gap of its M8, over each tile and over the east
band. The added straps take the net of the strap below or to the west of the
gap, so that each net's straps there are doubled, and they are joined by vias
to the tiles' M6 pins, the strip's M6 and the M7, M8 and M9 straps of their
net.

.. list-table:: Added straps
   :header-rows: 1

   * - Layer
     - Mesh strap and gap
     - Added strap
     - Spacing each side
   * - M7
     - 0.544 um, 4.856 um
     - 0.544 um
     - 2.156 um
   * - M8
     - 1.6 um, 3.4 um
     - 3.4 - 2 x 1.0 = 1.4 um
     - 1.0 um, the wide-metal spacing beside a 1.6 um strap

The M7-M8 and M8-M9 vias on a 1.4 um strap have 18 and 12 rows of cuts in
place of 21 and 14. Clock buffers that have more than four others within
3 um, which are mainly the balance delays and the first buffers of the
taps, get 8 sites (0.432 um) of padding on each side before legalization.
``TOP_HOTSPOT_REPAIR=0`` builds the top without the repair from the same scripts.

Threshold voltages
------------------

Cells are RVT by default. LVT and SLVT cells are used where timing needs
them, mainly in the allocator. At each level SLVT cells must stay at or
below 35% of the cells. The routed tile has 3.4% SLVT cells and the top
10.0% (runs R40 and R41).

Throughput and sizing
---------------------

The three accelerator ports must each take a call in at least 95% of cycles,
averaged over at least 100,000 cycles of the sustained workload after
warm-up. That is 2,850 calls per 1,000 cycles in all.
A slot is held from issue to the writeback register, which is the
accelerator latency plus five cycles (three from issue to the port, two from
the response to the writeback register). At three calls a cycle over eight
tiles and a 30-cycle average latency, a tile needs on average
3 / 8 x (30 + 5) = 13.1 slots. Random targets and a latency spread of 1 to
59 cycles push single tiles above that, and a cycle-level estimate of the
architecture gave 2.89 calls a cycle at 16 slots and 2.86 at 14.
``CALLS_IN_FLIGHT`` is therefore planned at 16. With one assembly register
per core port the measured figure fell short, because a core port offered
only one call at a time. Each core port therefore has a second assembled-call
register, which the same estimate put at 2.94 calls a cycle.

The first synthesis count would set ``CALLS_IN_FLIGHT`` nearest 23,500
tile cells, but not below the value that meets 2,850 calls per 1,000 cycles.
With the second register, 12 slots gave 24,352 cells but only 2,389 calls
per 1,000 cycles, and 16 slots gave 2,860 (2,854 to 2,881 over five seeds)
once a slot freed in a cycle counts as free for the next request.
``CALLS_IN_FLIGHT`` is therefore 16, and the tile is 26,733 cells.

Verification plan
-----------------

One self-checking top-level testbench with a transaction-level reference
model is written from this specification and *Masbate-HDU interface* by an
engineer other than the RTL's author. The tile is tested where it stands,
through the top. The testbench runs on the RTL and on the netlists. The call
and tag protocol (issue, out-of-order response, timeout, late response and
slot reuse) is model-checked before its RTL is written, and each
counterexample becomes a directed case. The planned runs are:

* the sustained workload, a uniform helper mix over the three ports with a
  30-cycle average accelerator latency, which prints
  ``FIGURE dispatch_per_kcycle N`` for the calls that the three ports
  accept per 1,000 cycles, from their total over 2,000 cycles once warmed
  up,
* the power-virus run, in which all 32 cores issue calls back to back with
  random arguments, all accelerator ports accept and return in each cycle
  and ``CONTROL.gate_override`` is set, and which gives the activity for
  power and IR analysis over its traffic alone (from
  ``FIGURE virus_start_ns`` to ``FIGURE virus_end_ns``),
* one directed case or run for each finding in *Masbate-HDU design review*,
  as named in its table,
* resets, each alone and both together, at the minimum length, from a random
  start state, in mid-traffic and in each cycle of a transfer between
  ``clk`` and ``clk_axi``, with an access in the first cycle after each
  reset ends,
* test vectors kept in ``tests/cases/``, a scan shift simulation through
  each chain, and a four-state simulation in which no control output is
  unknown after reset.

All twelve runs pass on the RTL, and the sustained workload gives
2,885 calls per 1,000 cycles (2,860 before the power-up reset grew by one
cycle with the synchronizer). Results on netlists are in the run records.

RTL freeze
----------

The RTL was frozen at commit ``16e4c14`` ("Keep the AXI4-Lite domain's
reset in clk and hold its outputs low in reset"). The two changes before it
brought ``axil_aresetn`` into ``clk`` through a synchronizer and moved the
AXI4-Lite domain's reset into the divider, for the reasons given in Clocks,
resets and modes. From the freeze on, the landing checks also judge
coverage, and a change to ``rtl/`` needs a reason from a report, a review
or a failing test, named in its commit message. The one change since is
revision 2 (section Revision 2). The outline of each level is fixed with
the freeze, as a goal of the specification's limits (tile 7,150 to 7,300
um2, top 90,300 to 92,100 um2).

Revision 2
----------

Revision 2 changes the top's register file and the tiles' enable. The tile
is unchanged, and the top is laid out from its RTL by the same flow, with
the east and west pins put back where release 1.1 has them, so that a chip
routed to release 1.1 takes the block without changes at its boundary.

The clear needs no new register. An accepted write is marked by the write's
own ready register, which is high for exactly the ``clk_axi`` cycle before
the write's acceptance edge, and its address and strobe registers hold the
write. The divider's gate enable is high in the ``clk`` cycle before each
``clk_axi`` edge, so it picks the acceptance edge out of the two ``clk``
edges in that cycle. A counter's clear is then

    ``write_ready`` and ``axil_reset_n`` and the core reset released and the
    gate enable and any strobe and the counter's address

and at that edge the accumulator loads the events of the edge in place of
its sum. The path from the write registers on ``clk_axi`` to the
accumulators on ``clk`` is timed as one ``clk`` cycle, as every path
between the two clocks is, and needs no exception.

The tiles' copies of the routing table are cleared through one register in
each tile, two ``clk`` edges after the AXI4-Lite domain's reset register
``axil_reset_n`` falls, and a call looks the table up in the cycle after its
beat 0. The tiles' enable reaches ``core_req_ready`` through two registers,
so it is the AND of ``CONTROL.enable``, ``axil_reset_n`` and the divider's
``axil_release``, which falls one or two ``clk`` edges before
``axil_reset_n``. No beat 0 is then accepted after the edge that follows
the fall of ``axil_reset_n``, every accepted call looks up the table as it
stood when its beat 0 was accepted, and the clear and the writes after the
reset keep their timing.
