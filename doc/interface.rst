Masbate-HDU interface
=====================

Masbate-HDU takes eBPF helper calls from 32 packet cores, sends each to one of
three accelerators (checksum difference, timestamp, redirect) and returns the
64-bit result to the calling thread. This document gives what you see at the
ports and registers of ``hdu_top``, and at the ports of the hardened tile
``hdu_tile``, in enough detail to build a testbench from it.

It describes revision 2 of the block, which release 1.4 delivers. Revision 2
differs from revision 1 (releases 1.0 to 1.1) in two registers:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1
     - Revision 2
   * - ``ID``
     - reads ``0x4844_5501``
     - reads ``0x4844_5502``
   * - Write to ``COUNT_TIMEOUT``, ``COUNT_LATE`` or ``COUNT_STRAY``
     - changes nothing, answers OKAY
     - with any ``axil_wstrb`` bit set, clears that counter at the write's
       acceptance edge and answers OKAY (section Clearing the event
       counters); with all strobes low, changes nothing and answers OKAY

Software tells the revisions apart by ``ID``.

All signals are active high unless the name ends in ``_n`` or ``aresetn``.
Every transfer follows the valid/ready rule: a transfer happens on a rising
clock edge at which both valid and ready are high, a sender never withdraws
valid or changes data before the transfer, and ready may depend on valid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 893 MHz (1.1198 ns). Every port except AXI4-Lite is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core-domain reset, active low, synchronous to ``clk``.
   * - ``axil_aresetn``
     - in
     - AXI4-Lite domain reset, active low, synchronous to ``clk_axi``.
   * - ``axil_phase``
     - out
     - Toggles at each rising edge of ``clk_axi``.

``clk_axi`` is ``clk`` divided by two inside the block. Its rising edges
coincide with every second rising edge of ``clk``. The AXI4-Lite ports are
sampled and driven on the rising edges of ``clk_axi``. ``axil_phase`` is
driven from a ``clk`` register, so it can be sampled at core rate. When you
sample ``axil_phase`` on consecutive ``clk`` edges and see it change between
edge n-1 and edge n, then edge n-1 was a ``clk_axi`` edge, and so are edges
n+1, n+3 and so on. ``axil_phase`` is timed against ``clk`` with an output
budget of 450 ps, in addition to the 1,000 ps AXI4-Lite budget on
``clk_axi``.

The divider runs freely. Neither reset alone stops or restarts it, so the
phase that you have aligned to stays the same across either reset. When both
resets are asserted together, the divider first lets the AXI4-Lite domain
take its reset at the normal rate, then stops ``clk_axi`` and holds
``axil_phase`` at 0. ``clk_axi`` never has two rising edges on consecutive
``clk`` edges. When either reset of a joint reset is released, the divider
restarts with a new phase, so align to it again after a joint reset.

Reset behaviour
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves alone
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Every tile (call assembly, call table, writeback registers), the
       column registers, allocator, credit counters, output FIFOs, return
       lanes and the event counters
     - The register file, the master routing table and the tiles' copies,
       the divider
   * - ``axil_aresetn`` alone
     - 8 ``clk_axi`` cycles (16 ``clk`` cycles)
     - The register file: ``CONTROL``, ``TIMEOUT``, ``WEIGHT0`` to
       ``WEIGHT3``, the master routing table and the tiles' copies
     - Calls in flight, which go on and complete; the divider
   * - Both
     - 16 ``clk`` cycles with both low together
     - Everything above; the divider restarts with a new phase
     -

While the logic behind a port is in reset, that port accepts nothing: in the
core domain ``core_req_ready`` and ``acc_rsp_ready`` are low and
``core_wb_valid`` and ``acc_req_valid`` are low, and in the AXI4-Lite domain
``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
``axil_rvalid`` are low. ``rst_n`` is registered twice in the top and once
more in each tile. Count the ``clk`` edge at which ``rst_n`` is first sampled
low as edge 0: the top's core-domain logic is in reset from edge 2 and the
tiles from edge 3, and every core-domain port is quiet after edge 3. A
transfer at edges 1 to 3 either completes normally or is lost with the reset,
and which one is free. Release follows the same count. After ``rst_n`` is
first sampled high at edge 0, ``acc_rsp_ready`` is high after edge 2, and
``core_req_ready`` after edge 3 while ``CONTROL.enable`` is set. A response
taken at edge 3 cannot belong to a call from after the reset, so the block
counts it as a stray.

``axil_aresetn`` is sampled by a two-register synchronizer in ``clk``, and
the divider passes it on to the AXI4-Lite domain at a ``clk_axi`` edge. Count
the ``clk`` edge at which the synchronizer first samples ``axil_aresetn``
low as edge 0. Every AXI4-Lite port is quiet after the first ``clk_axi`` edge
after edge 2 (edge 3 or 4), and the domain's registers take their reset at
the next ``clk_axi`` edge. A transfer at an earlier ``clk_axi`` edge either
completes normally or is lost with the reset, and which one is free. Release follows the same
count from the edge at which the synchronizer first samples
``axil_aresetn`` high. The divider releases the domain after edge 2, or
after edge 7 when it restarts at the same time after a joint reset, and the
domain leaves reset at the first ``clk_axi`` edge after that.
``axil_awready``, ``axil_wready`` and ``axil_arready`` can be high after the
next ``clk_axi`` edge at the earliest.

During a joint reset, count the ``clk`` edge at which the later of the two
resets is first sampled low (by the synchronizer for ``axil_aresetn``) as
edge 0. The AXI4-Lite ports are quiet as above, and the divider passes no
``clk_axi`` edge from edge 8 at the latest. When ``axil_aresetn`` is the
later of the two, or both are first sampled low at the same edge, the
divider keeps its phase up to edge 8: every ``clk_axi`` edge that its phase
puts at edges 1 to 7 is passed, and none from edge 8 on. ``axil_phase`` reads 0 after
that edge, and the AXI4-Lite ports are quiet after it even from an unknown
start state. When the first of the two resets is released, count the
edge at which it is first sampled high as edge 0: the divider restarts, and
edge 4 is the first ``clk_axi`` edge.

During ``axil_aresetn`` alone, every ``core_req_ready`` is low after edge 4 of
the count for ``axil_aresetn`` above. The tiles' copies of the routing table
are cleared with the domain's registers (edge 5 or 6), so every call accepted
before has looked up the table as it stood. After the reset,
``CONTROL.enable`` is 0, so every ``core_req_ready`` is low until software has
written the routing table and set ``enable`` again. A call whose beats had
started is held at its next beat until then. Calls already assembled, issued
or held in the call table go on and complete normally. Every call accepted
before the reset keeps the ``TIMEOUT`` written before it.

The packet cores and the three accelerators must be reset with ``rst_n``
(integration notes). A core restarts at beat 0 and abandons every call that
was in flight, and an accelerator forgets every call that it held, so that no
response to a call from before the reset arrives after it.

Core call port (32 ports)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_req_valid[31:0]``
     - in
     - One bit per core.
   * - ``core_req_ready[31:0]``
     - out
     - One bit per core.
   * - ``core_req_data[4095:0]``
     - in
     - 128 bits per core; core c uses bits ``128c+127`` to ``128c``.

A call is three beats, in this order:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 127:64
     - Bits 63:32
     - Bits 31:8
     - Bits 7:0
   * - 0
     - ``arg0``
     - ``helper_id``
     - reserved, must be 0
     - ``thread_id``
   * - 1
     - ``arg2``
     - ``arg1`` (bits 63:0)
     -
     -
   * - 2
     - ``arg4``
     - ``arg3`` (bits 63:0)
     -
     -

The beats carry no start marker. The tile counts beats from reset, so a core
may pause between beats (``core_req_valid`` low) but must always finish a
call it has started, unless ``rst_n`` intervenes.

A call is *malformed* if its reserved field is not zero or its ``helper_id``
is 2^14 or more. It completes with -EINVAL. A well-formed call whose
``helper_id`` matches no valid routing-table entry, or matches an entry whose
port field is 3, completes with -ENOSYS. Neither kind reaches an accelerator
or takes a call-table slot. Neither kind times out, however long it waits for
its writeback register. The lookup uses the tile's copy of the table as
it stands in the cycle in which beat 0 is accepted.

A core port holds at most two calls that are not yet issued. While one of its
two assembly registers is free, the tile takes the next call's beats on
consecutive cycles when the core offers them. ``core_req_ready`` is low while
both are occupied, until one of the two calls has been issued to an
accelerator or has completed locally. The calls of one core port are issued
in the order in which their last beats were accepted, and each call times out
from its own last beat.

Writeback port (32 ports)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_wb_valid[31:0]``
     - out
     - One bit per core.
   * - ``core_wb_ready[31:0]``
     - in
     - One bit per core.
   * - ``core_wb_data[2303:0]``
     - out
     - 72 bits per core: ``{thread_id[7:0], retval[63:0]}`` in bits
       ``72c+71`` to ``72c``.

Every accepted call produces exactly one writeback on its own core's port,
with the call's ``thread_id``. The return values are:

.. list-table::
   :header-rows: 1

   * - Outcome
     - ``retval``
   * - Result from the accelerator
     - the response's 64-bit ``result``
   * - Malformed call
     - -EINVAL, -22 (``0xFFFF_FFFF_FFFF_FFEA``)
   * - No route
     - -ENOSYS, -38 (``0xFFFF_FFFF_FFFF_FFDA``)
   * - Timed out
     - -ETIMEDOUT, -110 (``0xFFFF_FFFF_FFFF_FF92``)

Writebacks of one core may leave in any order, since accelerators answer out
of order. A core may hold ``core_wb_ready`` low for as long as it likes. Its
results then wait in the call table, and it cannot hold more than
``CALLS_IN_FLIGHT`` - 3 slots of its tile, so the tile's other cores keep
going.

Accelerator request port (3 ports)
----------------------------------

Port 0 is the checksum-difference accelerator, port 1 timestamp, port 2
redirect. Which helper IDs go to which port is set only by the routing table.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``acc_req_valid[2:0]``
     - out
     -
   * - ``acc_req_ready[2:0]``
     - in
     - May fall and rise in any cycle.
   * - ``acc_req_data[1031:0]``
     - out
     - 344 bits per port, bits ``344p+343`` to ``344p``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 343:334
     - ``tag[9:0]`` = ``{tile[2:0], slot[4:0], generation[1:0]}``
   * - 333:320
     - ``helper_id[13:0]``
   * - 319:0
     - ``{arg4, arg3, arg2, arg1, arg0}``, ``arg0`` in bits 63:0

Each port sends at most one call per cycle. A tag is never live twice: it is
not sent again until its earlier call has been answered. Every call that is
granted an accelerator port reaches that port exactly once, whatever
``acc_req_ready`` does.

Accelerator response port (3 ports)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``acc_rsp_valid[2:0]``
     - in
     -
   * - ``acc_rsp_ready[2:0]``
     - out
     - High whenever the core domain is out of reset.
   * - ``acc_rsp_data[221:0]``
     - in
     - 74 bits per port: ``{tag[9:0], result[63:0]}``, bits ``74p+73`` to
       ``74p``.

An accelerator must answer every call once, in any order and after any
delay. A response may arrive on any of the three response ports; it is
matched by its tag alone. A response is:

* *on time* if its tag names a slot that holds a call in flight with the same
  generation: its result goes to the calling thread;
* *late* if the slot timed out and is waiting for this answer: the answer is
  dropped, counted in ``COUNT_LATE``, and the slot is freed;
* *stray* otherwise (a generation that is not the slot's, a free slot): it is
  dropped and counted in ``COUNT_STRAY``.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Without contention
     - Limit
   * - Last request beat accepted (cycle 0) to ``acc_req_valid`` high with
       that call
     - cycle 5
     - cycle 6
   * - Response accepted (cycle 0) to ``core_wb_valid`` high with its result
     - cycle 3
     - cycle 5

Three responses for one core accepted in the same cycle leave by cycle 5
when ``core_wb_ready`` is high. The allocator grants and updates its pointer
in the same cycle; the tile issues in the next.

Arbitration and order
---------------------

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several tiles want one accelerator port
     - Round-robin among tiles per port. A tile whose turn a port skipped
       (because another port granted it first in that cycle) keeps that
       port's pointer and makes that port go first in the next cycles until
       the tile is granted or stops requesting, so no tile waits forever.
   * - Several cores of a tile want to issue
     - Weighted round-robin: a core gets up to ``weight + 1`` issues in a
       row before the turn passes on. The exact order is free; the testbench
       checks that every call is issued and that shares follow the weights.
   * - Three results for one core in one cycle
     - One goes to the writeback register, the other two wait in their slots
       and follow in the next free cycles. The order among them is free.
   * - A response and the timeout of its slot in the same cycle
     - The response wins: the thread gets the result. Section Timeout gives
       the edges at which a response is on time or late.
   * - Two or three responses with one tag accepted in the same cycle
     - The one on the lowest-numbered response port is handled as the
       response to that tag; the others are strays and are counted in
       ``COUNT_STRAY``.
   * - A timeout in call assembly and a grant in the same cycle
     - The grant wins: the call is issued. An expiring call first withdraws
       its request, and completes with -ETIMEDOUT one cycle later only if no
       grant has taken it. Every grant issues a call.
   * - A routing-table write and a lookup in the same cycle
     - A call whose beat 0 is accepted at edge W + 1 or earlier (W the
       write's acceptance edge) sees the old entry, and one accepted from
       W + 2 on sees the new one.
   * - An AXI4-Lite read and write of one register accepted together
     - The read returns the value before the write.
   * - A read and a clearing write of one event counter accepted together
     - The read returns the value before the clear. The value read plus the
       counter's later value account for every event exactly once.
   * - A reset in mid-transfer
     - The transfer is abandoned; see Reset behaviour.

Timeout
-------

A call times out when ``TIMEOUT`` ``clk`` cycles have passed since its last
beat was accepted and no response has reached it. A call whose last beat is
accepted at ``clk`` edge L expires at edge L + ``TIMEOUT``. A response
accepted at edge L + ``TIMEOUT`` - 1 or earlier is on time, and one accepted
from L + ``TIMEOUT`` on is late. Timeouts run both before issue (in call
assembly) and after (in the call table). A call that times out completes
with -ETIMEDOUT. It never completes before ``TIMEOUT`` cycles after
its last beat, and it completes within ``TIMEOUT`` + 8 cycles when its
core's writeback is ready. A ``TIMEOUT`` of 0 turns timeouts off.

Each call takes ``TIMEOUT`` as it stands when its last beat is accepted,
and keeps that value, or timeouts off, until it completes. A write to
``TIMEOUT`` changes only later calls: a call whose last beat is accepted at
or before the write's acceptance edge keeps the old value, and one whose
last beat is accepted after ``axil_bvalid`` of the write has been seen high
takes the new one.

A slot that timed out after issue stays out of use until its late response
arrives or ``rst_n``. ``HELD`` counts such slots. A read of ``HELD``
accepted at edge R counts the slots held after ``clk`` edge R - 4. ``HELD`` counts a
slot from edge L + ``TIMEOUT`` + 1 (L + ``TIMEOUT`` + 2 for a call issued in
its expiry cycle) until edge A + 2, A being the edge at which its late
response is accepted.

AXI4-Lite register file
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axil_awaddr[11:0]``, ``axil_awvalid``
     - in
     - write address
   * - ``axil_awready``
     - out
     -
   * - ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``
     - in
     - write data
   * - ``axil_wready``
     - out
     -
   * - ``axil_bresp[1:0]``, ``axil_bvalid``
     - out
     - write response
   * - ``axil_bready``
     - in
     -
   * - ``axil_araddr[11:0]``, ``axil_arvalid``
     - in
     - read address
   * - ``axil_arready``
     - out
     -
   * - ``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid``
     - out
     - read data
   * - ``axil_rready``
     - in
     -

The AXI4-Lite port has 12-bit addresses and 32-bit data, with no ``PROT``
signals. A write needs ``axil_awvalid`` and ``axil_wvalid`` together; both are
accepted in one cycle, and the ready signals are registered, so they rise
at the earliest one ``clk_axi`` cycle after the valid signals. ``axil_bvalid``
rises at the next ``clk_axi`` edge after the write is accepted, so it is first
sampled high two ``clk_axi`` edges after it. Addresses are decoded on all 12
bits, so an unaligned address answers SLVERR. One write
and one read can be outstanding. ``axil_wstrb`` selects bytes. An address that is not in the map reads 0 and
answers SLVERR (``2'b10``); writes to it change nothing and answer SLVERR.
Other accesses answer OKAY. Writes to read-only registers change nothing and
answer OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4844_5502``
     - identification: revision 2 (revision 1 reads ``0x4844_5501``)
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``: cores may issue calls; bit 1 ``gate_override``:
       every clock gate held open. ``core_req_ready`` follows a write of
       ``enable`` from ``clk`` edge W + 2, W being the write's acceptance
       edge.
   * - ``0x008``
     - ``TIMEOUT``
     - RW
     - ``0x0000_1000``
     - bits 15:0, timeout in ``clk`` cycles; 0 turns timeouts off
   * - ``0x010`` to ``0x01C``
     - ``WEIGHT0`` to ``WEIGHT3``
     - RW
     - 0
     - ``WEIGHTn`` bits ``4k+3:4k`` are the weight of core ``8n+k``
   * - ``0x020``
     - ``COUNT_TIMEOUT``
     - RO, WC
     - 0 (``rst_n``)
     - calls completed with -ETIMEDOUT, wraps at 2^32; a write with any
       strobe set clears it
   * - ``0x024``
     - ``COUNT_LATE``
     - RO, WC
     - 0 (``rst_n``)
     - late responses; a write with any strobe set clears it
   * - ``0x028``
     - ``COUNT_STRAY``
     - RO, WC
     - 0 (``rst_n``)
     - stray responses; a write with any strobe set clears it
   * - ``0x02C``
     - ``HELD``
     - RO
     - 0 (``rst_n``)
     - slots held after a timeout, summed over the tiles
   * - ``0x100`` to ``0x13C``
     - ``ROUTE0`` to ``ROUTE15``
     - RW
     - 0
     - bit 31 ``valid``, bits 17:16 ``port`` (3 means no route), bits 13:0
       ``helper_id``

The event counters and ``HELD`` belong to the core domain and are cleared by
``rst_n``; the other registers belong to the AXI4-Lite domain. Where two
valid routing entries hold one ``helper_id``, the lower-numbered one is used.
RO, WC marks a counter that software reads and that a write clears. ``ID`` and ``HELD`` stay
read-only: a write to them changes nothing and answers OKAY. Bits outside the
fields read 0, and writes to them are ignored.

Clearing the event counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``COUNT_TIMEOUT``, ``COUNT_LATE`` or ``COUNT_STRAY`` with any
``axil_wstrb`` bit set clears that counter. The data is ignored and the write
answers OKAY. A write with all four strobes low changes nothing and answers
OKAY. Each counter is cleared only by a write to its own address.

Call the ``clk_axi`` edge at which the write is accepted (``axil_awvalid``,
``axil_awready``, ``axil_wvalid`` and ``axil_wready`` all high) edge W; it is
also a ``clk`` edge. The counter clears at ``clk`` edge W and at no other
edge. The events that the counter adds at edge W are kept: after edge W it
holds exactly those, and it counts on from there.

A read returns the counter's value before the ``clk_axi`` edge at which the
read is accepted, as every read does. So a read accepted at edge W returns
the value before the clear, and a read accepted at a later ``clk_axi`` edge
R, in particular any read accepted after ``axil_bvalid`` of the clearing
write has been seen, returns the events added at ``clk`` edges W to R-1. A
counter that adds one event at every ``clk`` edge therefore reads R-W,
counted in ``clk`` cycles. The read at edge W and any later read account for
every event exactly once, with none lost or counted twice across the clear.

An event reaches its counter a fixed number of ``clk`` edges after it shows
at the ports: a late or stray response accepted at edge A is added at edge
A+5, and a -ETIMEDOUT that ``core_wb_valid`` shows from edge E on (the edge
at which it was loaded) at edge E+3. With its core's writeback register free,
a call whose last beat was accepted at edge L is loaded with -ETIMEDOUT at
edge L + ``TIMEOUT`` + 2 (L + ``TIMEOUT`` + 3 for a call that a grant issued
in its expiry cycle) and counted three edges later (*Masbate-HDU
specification*, section Event counters). So a clear at edge W keeps a stray
or late response accepted at W-5 and a -ETIMEDOUT loaded at W-3, and takes
out those accepted or loaded one edge earlier.

Resets and clears:

- ``rst_n`` clears the counters as before. A clearing write accepted while
  the core domain is in reset answers OKAY and has no further effect.
- ``axil_aresetn`` alone leaves the counters counting: neither the reset nor
  its release clears them. A clearing write accepted before the AXI4-Lite
  domain takes its reset has cleared its counter, whether or not its
  response is lost with the reset. Since the edge at which the domain stops
  accepting transfers is free within the window of section Reset behaviour,
  a clearing write whose response the reset loses may or may not have
  cleared its counter: read the counter again after the reset. This holds
  also where the host dropped ``axil_awvalid`` and ``axil_wvalid`` at the
  reset and saw no handshake, since the block may already have taken the
  write, as for every register.
- A write accepted in the first ``clk_axi`` cycle after either reset ends
  clears as at any other time.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable; also opens every clock gate.
   * - ``scan_in[39:0]``
     - in
     - Chain inputs: bits ``4t+3:4t`` go to tile t, bits 39:32 to the top's
       own chains.
   * - ``scan_out[39:0]``
     - out
     - Chain outputs, numbered as ``scan_in``.

In shift mode ``scan_en`` is 1, both resets are held inactive, and the tester
drives ``clk`` at up to 100 MHz. In functional mode ``scan_en`` must be 0.

Tile ports
----------

``hdu_tile`` serves four cores. The top instantiates it eight times
(``u_tile0`` to ``u_tile7``); tile t serves cores 4t to 4t+3. Within a tile
the cores are numbered 0 to 3 and tags carry ``{slot[4:0], generation[1:0]}``;
the top adds and strips the tile number.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``rst_n`` comes from the top's second reset register; the tile
       registers it once more
   * - ``core_req_valid[3:0]``, ``core_req_ready[3:0]``,
       ``core_req_data[511:0]``
     - in, out, in
     - as the top's core call port
   * - ``core_wb_valid[3:0]``, ``core_wb_ready[3:0]``,
       ``core_wb_data[287:0]``
     - out, in, out
     - as the top's writeback port
   * - ``alloc_request[2:0]``
     - out
     - bit p: the tile has a call for port p that it can issue; not
       registered
   * - ``alloc_grant[2:0]``
     - in
     - at most one bit set: port granted to this tile this cycle; not
       registered at the top
   * - ``issue_valid``, ``issue_port[1:0]``, ``issue_tag[6:0]``,
       ``issue_helper[13:0]``, ``issue_args[319:0]``
     - out
     - the tile's output register; ``issue_tag`` is ``{slot, generation}``;
       the four fields carry a call only in a cycle with ``issue_valid``
       high, and their value in other cycles is free
   * - ``return_valid[2:0]``, ``return_tag[20:0]``,
       ``return_result[191:0]``
     - in
     - lane l: ``return_tag[7l+6:7l]`` and ``return_result[64l+63:64l]``;
       ``return_valid[l]`` is set only for responses to this tile
   * - ``config_enable``, ``config_gate_override``, ``config_timeout[15:0]``,
       ``config_weights[15:0]``
     - in
     - from the register file; the weights of the tile's cores 0 to 3 in
       bits 3:0 to 15:12
   * - ``table_reset``, ``table_write``, ``table_index[3:0]``,
       ``table_entry[16:0]``
     - in
     - routing-table copy: reset (the AXI4-Lite domain's reset), write
       strobe, entry number, ``{valid, port[1:0], helper_id[13:0]}``
   * - ``event_timeouts[2:0]``, ``event_late[1:0]``, ``event_stray[1:0]``,
       ``held_slots[4:0]``
     - out
     - registered: -ETIMEDOUT completions, late and stray responses in
       this cycle, and slots held now
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan; the chains are stitched after placement

Every tile port is registered on the tile's side except ``alloc_request`` and
``alloc_grant``, which are the two halves of the one-cycle allocation loop.
Their budgets are in the specification's floorplan and clocking section: the
request is valid at the tile pin 300 ps after the clock edge, and the grant
may arrive up to 820 ps after it.
