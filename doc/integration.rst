Masbate-HDU integration notes
=============================

Masbate-HDU is delivered as one hard block in ASAP7, 383.8 um by 237.6 um
(run R9), with eight hardened tiles inside. It has one clock pin, two
synchronous resets, 32 packet-core call and writeback ports, three
accelerator request and response ports, an AXI4-Lite port and 40 scan
chains. The ports and
registers are specified in *Masbate-HDU interface*, and the floorplan,
clocking and budgets in *Masbate-HDU specification*. These notes give what
you must do at chip level for the block to work as specified.

Clocks
------

``clk`` comes from the NIC's clock spine and enters the block at its
southwest corner. It runs at 893 MHz in functional mode. In shift mode the
tester drives the same pin at up to 100 MHz.

The AXI4-Lite port runs on ``clk_axi``, which the block divides from ``clk``
inside. Your AXI4-Lite master must run on the same half-rate edges, which
you find from ``axil_phase`` as described under `Aligning to clk_axi`_.

The port budgets that your logic must meet are given in *Masbate-HDU
specification*, section Timing budgets.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Pins
   * - ``clk``
     - southwest corner
     - 1
   * - ``rst_n``
     - west, next to the southwest corner
     - 1
   * - Call and writeback ports of cores 0 to 15
     - north, above tiles 0 to 3, cores 4t to 4t+3 above tile t, in core
       order from west to east
     - 3,264
   * - Call and writeback ports of cores 16 to 31
     - south, below tiles 4 to 7, in the same order
     - 3,264
   * - Accelerator request and response ports
     - east
     - 1,266
   * - AXI4-Lite, ``axil_aresetn`` and ``axil_phase``
     - east
     - 108
   * - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - west
     - 81

Place each packet core on the side of the block that faces the tile serving
it, because the core ports have only 450 ps outside the block.

Power
-----

The block takes its supply only from bumps. It expects a 50 um grid of
bumps over its whole area, with VDD and VSS alternating in a checkerboard.
There is no supply ring and no supply pin on the block edges. M8 and M9
carry the block's power mesh and nothing else, so chip-level signals cannot
be routed over the block.

The IR analysis places the supply sources at the bump positions on M9. Its
results hold only for the alignment between the bump grid and the block that
was analyzed, which is given under `Bump map`_. Place the block on that
alignment or ask for the analysis to be repeated.

Scan
----

The block has 40 chains. ``scan_in[4t+3:4t]`` and ``scan_out[4t+3:4t]``
belong to tile t, and bits 39 to 32 to the top. The chains are as follows
in the final netlists (scan trace of run R41):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - From ``scan_in`` to ``scan_out``
   * - 4t, 4t+1 and 4t+2 (tile t)
     - 1,453
     - inverting
   * - 4t+3 (tile t)
     - 1,452
     - not inverting
   * - 32 to 38 (top)
     - 1,123
     - inverting
   * - 39 (top)
     - 1,122
     - not inverting

To shift, set ``scan_en`` to 1, hold both resets
inactive and drive ``clk`` at up to 100 MHz, asynchronous to the functional
clocks. ``scan_en`` opens every clock gate in the block, the divider's gate
included. In functional mode ``scan_en`` must be 0.

Hand-off
--------

You receive the block as the views that ``make handoff`` writes to
``build/handoff``, the tile's in ``build/handoff/tile``. The target takes the
parasitics from the sign-off command's own extraction, so the sign-off must
have run on the layouts that are handed off. It stops with a message when
they are missing or older than the routed layout.

The top that you receive is revision 2 (``build/hdu_top``, sign-off
configuration ``hdu_top``). Its outline, pins, tiles, bumps, timing budgets
and hand-off constraints are those of release 1.1 and of the ECO'd top of
releases 1.2 and 1.3: the flow puts its east and west pins back where
release 1.1 has them, shape by shape, so a chip that was floorplanned and
routed to any of those releases takes release 1.4 without changes at its
boundary. Replace the GDS, netlist, Liberty views and parasitics, which do
change.

Software tells the revisions apart by reading ``ID`` after ``axil_aresetn``
has been released: revision 1 reads ``0x4844_5501`` and revision 2 reads
``0x4844_5502``. A driver that clears the event counters by writing them
must check ``ID`` first, since on revision 1 the write answers OKAY and
clears nothing (*Masbate-HDU interface*, section Clearing the event
counters).

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``hdu_top.gds``
     - Routed layout with the eight tiles merged in
     - Chip GDS merge, DRC and LVS
   * - ``hdu_top.lef``
     - Abstract: outline, signal pins on M3 to M7, ``VDD`` and ``VSS``
       pins, and blockages over the whole of M1 to M9
     - Chip floorplan and routing
   * - ``hdu_top_CORNER.lib``
     - Timing model of the ports, with the tiles inside
     - Chip timing with the block as one cell
   * - ``hdu_top.v``
     - Routed netlist, with the tiles as ``hdu_tile`` instances
     - Flat timing, gate-level simulation and LVS
   * - ``hdu_top_CORNER.spef``
     - Sign-off parasitics of the top's own nets
     - Timing of ``hdu_top.v``
   * - ``hdu_top_func_CORNER.sdc``, ``hdu_top_shift_CORNER.sdc``
     - Constraints of functional and shift mode
     - Timing of ``hdu_top.v`` on its own
   * - ``hdu_top_bumps.toml``
     - Supply feed points of the IR analysis
     - Bump placement (see `Bump map`_)
   * - ``tile/hdu_tile.*``
     - The same views of the tile, without the bump map
     - Flat timing and the tile's own checks
   * - ``SHA256SUMS``
     - A checksum for every file
     - Checking a copy

CORNER is one of ``ss``, ``tt`` and ``ff``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - ``ss``
     - 0.63 V
     - 100 C
   * - ``tt``
     - 0.70 V
     - 25 C
   * - ``ff``
     - 0.77 V
     - 0 C

ASAP7 has one set of extraction rules, so the three SPEF files of a level are
the same.

Each Liberty view is written in a session of its own, with only its corner
loaded, so that it carries its own corner's clock-to-output. The top's views
read the tiles' view of the same corner.

The project's constraints count each port budget from the mean clock arrival
at the registers of the routed tree, which a helper of the sign-off command
finds in the timer. The hand-off constraints carry the result instead. Each
budget is written as a delay from the clock edge, with
``-source_latency_included``, and the arrival differs by corner, so each mode
has one file for each corner. The file names the register it was measured at
and states that it was generated. ``make handoff`` reads every file alone in
OpenROAD's timer against the routed netlist and the sign-off parasitics, with
the macros by their Liberty, and fails unless it reads without a warning and
gives the same worst setup and hold as the project's constraints, over all
paths and over the port paths, within 0.01 ps.

To time the block flat, read ``hdu_top.v`` and ``tile/hdu_tile.v``, link
``hdu_top``, read ``hdu_top_CORNER.spef``, and read
``tile/hdu_tile_CORNER.spef`` once for each instance ``u_tile0`` to
``u_tile7`` with ``read_spef -path``. Note that the hand-off constraints were
checked with the tiles as cells, not flat.

Bump map
~~~~~~~~

The block expects 40 bumps in 8 columns and 5 rows on a 50 um pitch,
centred on the die. With x and y in um from the die's lower left corner,
column i (0 to 7) is centred at x = 16.889 + 50 i and row j (0 to 4) at
y = 18.8 + 50 j. A bump is VDD where i + j is even and VSS where it is odd,
so the southwest bump is VDD. Each 16 um pad covers two M9 straps of its own
net.

``hdu_top_bumps.toml`` is a copy of ``signoff/hdu_top_bumps.toml``, which
``flow/bumps.py`` writes from the top's power grid. It gives the supply
sources of the IR analysis: three points, 4 um apart, on each strap under
each pad, 240 in all. The drop figures in *Masbate-HDU specification*,
section Power grid and IR drop, hold for this alignment only.

Reset rules
~~~~~~~~~~~

Both resets are active low and synchronous. *Masbate-HDU interface*, section
Reset behaviour, gives the cycle-by-cycle behaviour. The rules that the chip
must keep are these:

.. list-table::
   :header-rows: 1

   * - Reset
     - Hold low for at least
     - Clears
     - Leaves alone
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Every tile, the column registers, the allocator, the credit
       counters, the output FIFOs, the return lanes and the event counters
     - The register file, the master routing table and the tiles' copies,
       and the divider
   * - ``axil_aresetn`` alone
     - 8 ``clk_axi`` cycles (16 ``clk`` cycles)
     - The register file (``CONTROL``, ``TIMEOUT``, ``WEIGHT0`` to
       ``WEIGHT3``), the master routing table and the tiles' copies
     - The divider, and calls in flight, which complete
   * - Both together
     - 16 ``clk`` cycles
     - Everything above, and the divider restarts with a new phase
     -

At power-up the two resets may be asserted together or one after the other
in either order, each for at least its minimum length. The divider runs from
any start state, so ``clk_axi`` runs before either reset, and you align to it
as section Aligning to clk_axi describes. In a four-state simulation, however,
the divider's registers stay unknown until the first joint reset, so a
chip-level simulation must start with both resets low together, or from a
start state in which every register holds 0 or 1.

While a domain is in reset its ports accept nothing. Count the ``clk`` edge
at which ``rst_n`` is first sampled low as edge 0. Every core-domain port is
quiet after edge 3, and a transfer at edges 1 to 3 may complete or be lost.
Counted in the same way from the release, ``acc_rsp_ready`` is high after
edge 2, and ``core_req_ready`` after edge 3 while ``CONTROL.enable`` is set.
For ``axil_aresetn``, counted from the ``clk`` edge at which its synchronizer
first samples it low, every AXI4-Lite port is quiet after the first
``clk_axi`` edge after edge 2 (edge 3 or 4), and the domain's registers take
their reset at the next ``clk_axi`` edge.

The three accelerators and the call and writeback interfaces of every packet
core must be reset with ``rst_n``. An accelerator must forget all calls that
it held, so that no response to a call from before the reset arrives after
it. A core must start its next call at beat 0 and abandon every outstanding
call, because the beats carry no start marker and a core that went on with
the remaining beats would misframe its port for all later calls. The threads
that waited for those calls get no writeback, and the NIC must restart them.

Out of reset, an accelerator must answer each call exactly once. The answers
may come in any order, after any delay and on any of the three response
ports, because a response is matched by its tag alone. A call that is never
answered keeps its slot out of use until the next ``rst_n``, and a tile that
loses all its slots this way stops issuing.

After ``axil_aresetn`` the block accepts no calls until software has set it
up again. Program it in this order:

1. Write the routing entries ``ROUTE0`` to ``ROUTE15``.
2. Write ``TIMEOUT`` and ``WEIGHT0`` to ``WEIGHT3`` if the reset values do
   not suit.
3. Set ``CONTROL.enable``.

A call whose beats had started is held at its next beat until then.

Aligning to clk_axi
~~~~~~~~~~~~~~~~~~~

``clk_axi`` rises with every second rising edge of ``clk``, and never on two
consecutive ``clk`` edges. To find its edges, sample ``axil_phase`` with a
``clk`` register. When you first see a new value at a ``clk`` edge, the next
``clk`` edge is a ``clk_axi`` edge, and so is every second edge after it.
``axil_phase`` is timed at core rate with 450 ps outside the block, besides
its 1,000 ps budget on ``clk_axi``, so slow and fast parts show the change
at the same edge.

The phase stays the same across either reset alone, and you need to align
only once after power-up. During a joint reset the block stops ``clk_axi``
once the AXI4-Lite domain has taken its reset, and holds ``axil_phase`` at 0.
When either reset is released the divider restarts with a new phase, so
align again after every joint reset.
