Masbate-HDU design review
=========================

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Each row below gives a case that failed, its severity, the change made (or
the reason for none) and the test or run that covers it. Rows 1 to 12 came
from that review. Rows 13 to 16 are later findings against the fixed
architecture. Rows 17 to 21 came from the review of revision 2's change
(the event counter clear and the new ``ID``) before it was made. Rows 20
and 21 concern the functional ECO by which releases 1.2 and 1.3 made
revision 2 on release 1.1's routed top; from release 1.4 the top is laid
out from revision 2's RTL. *Masbate-HDU specification* and *Masbate-HDU
interface* describe the design with every fix in place.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The stages between a grant and the accelerator port cannot stall.
       With a single skid register and ``acc_req_ready`` low for four
       cycles, the calls granted in the three cycles before the stall reach
       full registers and are lost, and their threads later get -ETIMEDOUT.
       Counting grants against two entries instead limits a port to 0.4
       calls a cycle.
     - high
     - A credit-counted output FIFO per port, as deep as the loop from a
       grant to a freed credit (five entries, six with the spare lane
       stage).
     - Testbench run with random ``acc_req_ready`` back-pressure on all
       ports, checking that each granted call reaches its port exactly once
       and that the sustained figure holds.
   * - 2
     - The 2-bit generation wraps after four timeouts of one slot. A late
       response to the first call then matches the fifth call and delivers a
       wrong result. The 10-bit tag has no room for a wider generation.
     - high
     - A timed-out slot stays out of the free pool until its late response
       or ``rst_n``. The generation advances at each allocation and marks
       stray responses.
     - Call and tag protocol model. Testbench run with ``TIMEOUT`` below the
       accelerator latency, repeated on one slot, with late and stray
       responses.
   * - 3
     - Holding the divider during ``axil_aresetn`` moves ``clk_axi`` to the
       opposite phase from the NIC, and the release is captured at core rate
       outside any timing check. The first access after the reset misses by
       about 600 ps.
     - high
     - The divider runs freely and is reset only while both resets are
       asserted. ``axil_aresetn`` passes two ``clk_axi`` registers. The
       first feeds the divider and the second resets the AXI4-Lite domain.
     - Testbench runs of each reset alone and both together at the minimum
       length, from a random start state and in mid-traffic, checking
       ``axil_phase`` across the AXI4-Lite reset and an access in the first
       cycle after each reset.
   * - 4
     - A call that is never granted has no slot and therefore no timeout.
       When one accelerator stops accepting, each core that calls it stalls,
       and within a few hundred cycles all 32 cores stop without a single
       -ETIMEDOUT.
     - medium
     - The timeout starts in call assembly when the last beat is accepted,
       and a call that expires before issue completes from there.
     - Testbench run in which one accelerator stops accepting. All calls
       complete and traffic to the other two continues.
   * - 5
     - The routing-table copies followed the AXI4-Lite reset while the tiles
       kept accepting calls, and about 300 calls completed with -ENOSYS
       after an AXI4-Lite reset alone. A table write during ``rst_n`` could
       also be lost and leave the copies different from the master.
     - medium
     - ``CONTROL.enable``, reset with the AXI4-Lite domain, holds
       ``core_req_ready`` low until software sets it. The copies and their
       write path are reset only by the AXI4-Lite domain and take writes
       during ``rst_n``.
     - Testbench runs of an AXI4-Lite reset alone in mid-traffic, and of a
       table write during ``rst_n`` followed by read-back and calls that use
       the new entry.
   * - 6
     - Three results for one core accepted in one cycle left on a four-cycle
       path in cycles 4, 5 and 6, and the third missed the return limit of
       five cycles.
     - high
     - The writeback register is loaded straight from the tile's response
       register when it is free (three cycles), and the slot is written in
       parallel.
     - The testbench measures the latency of each result. Directed case
       that returns three results for one core together.
   * - 7
     - A core that holds ``core_wb_ready`` low keeps each slot it wins. It
       ends with all 16, and the other three cores of its tile stop.
     - medium
     - One core port may hold at most ``CALLS_IN_FLIGHT`` - 3 slots.
     - Testbench run with one core's writeback held off for 500 cycles
       while its neighbours keep calling.
   * - 8
     - The request vector runs a cycle ahead of issue. With one free slot
       and two ready cores the tile is granted twice, and either wastes a
       grant or overwrites a slot in flight.
     - medium
     - The request vector leaves out the candidate and the slot that the
       registered grant is using.
     - RTL assertion that no call issues without a free slot. Directed case
       with one free slot and two ready cores.
   * - 9
     - The tiles did not keep all three accelerators busy. With a slot held
       for the accelerator latency plus 9 cycles, the cycle-level estimate
       gave 2.88 calls a cycle at 16 slots and 1.6 at 8.
     - medium
     - A slot is freed when its result enters the writeback register
       (latency plus 5). Busy is defined as 95% of cycles on each port
       (2,850 calls per 1,000 cycles). ``CALLS_IN_FLIGHT`` is set from the
       first synthesis count but not below the value that meets that
       figure, with a second assembled-call register per core port if the
       figure is short.
     - Sustained-workload run printing ``dispatch_per_kcycle`` at the chosen
       ``CALLS_IN_FLIGHT``.
   * - 10
     - In a VDD and VSS checkerboard the bumps of one rail are 71 um apart.
       With one feed point per bump the drop in the top was estimated at
       about 5%, against its share of 1.8%.
     - medium
     - Feed points spread over each bump pad, M8 and M9 straps sized from
       the first grid, and the split moved to 0.4% for the tile and 2.0%
       for the top.
     - IR maps per rail at virus power, before and after hot-spot repair,
       and the sum over all eight tile placements for VDD and VSS.
   * - 11
     - The allocation loop (tile request register, half the strip, three
       chained arbiters, half the strip back, tile grant register) came to
       about 1,165 ps with RVT cells against the 1,119.8 ps period.
     - medium
     - The allocator sits at the strip centre and is built of LVT or SLVT
       cells, within the tile boundary budgets of 300 ps and 820 ps.
     - Placed and signed-off timing of the loop path, reported in the run
       records.
   * - 12
     - The size check allows synthesis only 1.5 times the locked cell count,
       which seemed to leave less room than a ceiling of twice the
       estimate.
     - low
     - No change. The locked counts (47,000 and 36,800) are already twice
       the estimates, and the check allows 1.5 times those.
     - The size check at each level.
   * - 13
     - An assembled call whose timeout expires in the cycle in which its
       grant arrives completes locally, and the grant issues nothing. The
       credit taken for it never returns, and after five such events the
       port has no credits left and hangs.
     - high
     - The expiring call withdraws its request first and completes with
       -ETIMEDOUT one cycle later only if no grant took it. A grant always
       issues a call.
     - Directed case with ``TIMEOUT`` set so that assembled calls expire in
       the cycle of their grant, more than five times on one port, after
       which the port must still carry traffic. RTL assertion that each
       grant issues a call.
   * - 14
     - Beats carry no start marker. After ``rst_n`` alone, a core caught in
       the middle of a call sends its remaining beats, the tile counts them
       from beat 0, and all later calls of that core are misframed.
     - high
     - The call and writeback interfaces of each core are reset with
       ``rst_n``, restart at beat 0 and abandon their outstanding calls, as
       the integration notes require.
     - Testbench run with ``rst_n`` alone asserted while cores are in
       mid-call, with the core models reset by ``rst_n``, checking the calls
       that follow.
   * - 15
     - ``axil_phase`` was timed only on ``clk_axi`` with the 1,000 ps
       budget, but the NIC samples it at core rate. A slow part could show
       the toggle after the next ``clk`` edge and a fast part before it, one
       core cycle apart.
     - medium
     - ``axil_phase`` is also timed on ``clk`` with a 450 ps output budget,
       and the specification states which ``clk`` edge after a toggle is a
       ``clk_axi`` edge.
     - Sign-off timing of ``axil_phase`` on ``clk`` at both corners.
       Testbench check of the ``clk_axi`` edge that follows each toggle.
   * - 16
     - The allocator could starve one tile's request to one port. With
       tiles 0 to 3 always requesting port 0, tiles 0, 4 and 5 always
       requesting port 1 and all pointers at tile 0, the grants settle into
       a pattern that repeats every three cycles. Port 0 then reaches tile
       0 only in the cycles in which port 1 goes first and takes it, and
       tile 0's call to port 0 is never granted.
     - medium
     - A port that skips the tile its pointer selects keeps its pointer
       there and goes first in the following cycles, oldest skip first,
       until it grants that tile or the request drops.
     - Directed case with the request pattern above, checking that each
       requesting tile is granted within the bound given in the
       specification.
   * - 17
     - The clear is seen at two ``clk`` edges. The write's ready register
       is a ``clk_axi`` register, so it stays high for two ``clk`` edges. A
       clear decoded from it alone acts at both, and the events that the
       counter adds at the first edge are lost. ``axil_phase`` cannot pick
       one of the two, since it changes only at ``clk_axi`` edges.
     - high
     - The clear is also gated by the divider's gate enable, which is high
       only in the ``clk`` cycle before a ``clk_axi`` edge. The counter
       clears at the write's acceptance edge W alone and keeps the events
       of that edge, and the interface states the edge.
     - ``directed``: a stray response at every ``clk`` edge, cleared eight
       times at ``clk_axi`` edges of both ``axil_phase`` values, each read
       R checked to return exactly R-W. ``make bench-cases`` shows it
       failing on a clear at two edges, at the edge before, and on
       ``axil_phase``.
   * - 18
     - A read and a clearing write of one counter accepted together. If the
       read took the value after the clear, or the clear dropped the edge's
       events, events would be lost or counted twice between the read and
       the next one.
     - medium
     - The read returns the value before the edge, as every read does, and
       the clear loads the events of its own edge. The interface's table of
       cases where requests meet gives the outcome.
     - ``directed`` and ``timeout``: clears with a read accepted at the same
       edge, on the stray stream and under traffic, with every counter's
       total checked exactly. ``make bench-cases`` shows it failing on
       a clear that drops the events of its edge.
   * - 19
     - A clear in flight at ``axil_aresetn``. The write's ready register can
       still be high when the divider puts the AXI4-Lite domain into
       reset, and the handshake outputs are then held low. A clear decoded
       without the domain's reset would act for a write that the port
       never accepted, and the host could not tell.
     - medium
     - The domain's reset register is a term of the clear, so only a write
       accepted before the reset clears. The interface says that a clearing
       write whose response the reset loses may or may not have cleared,
       and that ``axil_aresetn`` itself clears nothing.
     - ``axireset``: ``axil_aresetn`` alone in mid-traffic, and four times
       0 to 6 ``clk`` edges after a clear was offered, each total checked
       against both outcomes (both were seen). ``resets``: a clear with the
       release of each reset. ``make bench-cases`` shows it failing on
       a design in which ``axil_aresetn`` clears the counters.
   * - 20
     - An ECO that copies the changed registers' whole fan-in cones from the
       new synthesis brings in the three 32-bit adders and the read
       multiplexer again: 508 cells for the 98 changed registers
       (``scripts/fanin_cells.py`` on revision 2's netlist), and the old
       cones would have to leave a placement that the ECO keeps.
     - medium
     - The edit is made at the accumulators' D pins and at the ID
       constant's term of the read multiplexer, and keeps the old logic:
       137 cells, and one more for the tiles' enable. The sign-off
       configuration ``hdu_top_eco`` has a goal of at most 250 added cells.
     - Sign-off of ``hdu_top_eco`` (R118): ``cells_added`` 138, none
       removed, resized or moved, and its equivalence with the patched
       RTL's netlist and with the patched RTL.
   * - 21
     - The order of an ECO round. Placing new cells with the start cells
       free moves them, which the frozen placement forbids. Destroying wires
       before placement misses the nets of cells that placement then moves,
       and fill left in place leaves no room for new cells, while fill left
       out breaks the rows' implant and well rules.
     - medium
     - One round in a fixed order (``flow/eco.tcl``): fill out, incremental
       global route opened, the edit, detailed placement with every start
       cell locked, the wires of every net whose pins changed destroyed,
       the route closed and routed in detail, the antenna check, fill in,
       and then netlist, DEF, parasitics and GDS.
     - Sign-off of ``hdu_top_eco`` (R79): the frozen check of ports, pins,
       pin order, outline, placement and clock tree, routing with no open
       or short, DRC and LVS.

   * - 22
     - The documents left two outcomes open that the design fixes: which of
       two responses with one tag accepted in the same cycle is taken, and
       which ``TIMEOUT`` a call uses when the register changes while it is
       in flight (the specification also gave the reset value for calls in
       flight at ``axil_aresetn``). The event counters' delay from the ports
       was not given, so the testbench used a bound of its own.
     - low
     - The interface gives both outcomes (the lowest-numbered port's
       response is taken and the others are strays; each call keeps the
       ``TIMEOUT`` of its last beat), and the specification's section Event
       counters gives the delays (A+5 for responses, E+3 for a -ETIMEDOUT).
     - Testbench ``vectors``, ``timeout`` and the exact-edge clears of
       revision 2 (R89, R91); the same-cycle duplicate has no test yet
       (mutant 16 of the tile's draw at seed 5).

The testbench runs that cover rows 1 to 9 and 13 to 16 (``backpressure``,
``credit``, ``timeout``, ``stall``, ``axireset``, ``corereset``, ``resets``,
``starvation``, ``directed`` and ``workload``, described in the testbench's
own document) all pass on the RTL. Both protocol models pass, and they report
the faults of rows 2 and 8 when those are put back. Rows 10 and 11 rest on
layout runs, which are recorded under ``runs/``: the allocation loop met
timing with +109 ps at placement, and the worst tile placement drops
1.26% at 1.25 times the virus power, over the virus traffic alone, in the
flat analysis of the delivered layouts (R123), against 3%.
