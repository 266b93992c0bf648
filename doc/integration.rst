Masbate-HDU integration notes
=============================

Masbate-HDU is delivered as one hard block in ASAP7, about 340 um by 214 um,
with eight hardened tiles inside. It has one clock pin, two synchronous
resets, 32 packet-core call and writeback ports, three accelerator request
and response ports, an AXI4-Lite port and 40 scan chains. The ports and
registers are specified in *Masbate-HDU interface*, and the floorplan,
clocking and budgets in *Masbate-HDU specification*. These notes give what
you must do at chip level for the block to work as specified.

Resets of the attached units
----------------------------

The three accelerators must be reset with ``rst_n``. An accelerator forgets
all calls that it held, so that no response to a call from before the reset
arrives after it. Out of reset, an accelerator must answer each call exactly
once. The answers may come in any order, after any delay and on any of the
three response ports, because a response is matched by its tag alone. A call
that is never answered keeps its slot out of use until the next ``rst_n``,
and a tile that loses all its slots this way stops issuing.

The call and writeback interfaces of each packet core must also be reset
with ``rst_n``. After the reset a core starts its next call at beat 0 and
abandons all outstanding calls. Beats carry no start marker, and
a core that went on with the remaining beats of a call would leave its port
misframed for all later calls. The threads that were waiting for those calls
get no writeback, and the NIC must restart them.

After ``axil_aresetn`` the block accepts no calls until software has set it
up again. Program it in this order:

1. Write the routing entries ``ROUTE0`` to ``ROUTE15``.
2. Write ``TIMEOUT`` and ``WEIGHT0`` to ``WEIGHT3`` if the reset values do
   not suit.
3. Set ``CONTROL.enable``.

Clocks
------

``clk`` comes from the NIC's clock spine and enters the block at its
southwest corner. It runs at 893 MHz in functional mode. In shift mode the
tester drives the same pin at up to 100 MHz.

The AXI4-Lite port runs on ``clk_axi``, which the block divides from ``clk``
inside. Your AXI4-Lite master must run on the same half-rate edges. To find
them, sample ``axil_phase`` with a ``clk`` register. When you first see a
new value at a ``clk`` edge, the next ``clk`` edge is a ``clk_axi`` edge.
Because ``axil_phase`` is also timed at core rate, with 450 ps left for
your logic, fast and slow parts show the same edge. The phase stays the same
across either reset alone, and you need to align only once after power-up.
During a joint reset the block stops ``clk_axi`` once the AXI4-Lite
domain has taken its reset, and holds ``axil_phase`` at 0. The divider
restarts with a new phase when either reset is released, so align again
after a joint reset. ``axil_aresetn`` must be held low for at least 8
``clk_axi`` cycles, and both resets together for at least 16 ``clk`` cycles
(*Masbate-HDU interface*, section Reset behaviour).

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
was analyzed. The alignment used is to be filled in from the run records,
and you must place the block on that alignment or ask for the analysis to be
repeated.

Scan
----

The block has 40 chains. ``scan_in[4t+3:4t]`` and ``scan_out[4t+3:4t]``
belong to tile t, and bits 39 to 32 to the top. A chain holds about 1,000
flops. The exact lengths are to be filled in from the run records after the
chains are stitched. To shift, set ``scan_en`` to 1, hold both resets
inactive and drive ``clk`` at up to 100 MHz, asynchronous to the functional
clocks. ``scan_en`` opens every clock gate in the block, the divider's gate
included. In functional mode ``scan_en`` must be 0.

Hand-off views
--------------

The Makefile builds the following views of ``hdu_top`` for chip
integration.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed layout with the eight tiles merged in
   * - LEF
     - The abstract, with signal pins, blockages and the supply pins on M9
   * - Liberty
     - Timing models of the ports at the slow and fast corners
   * - Netlist
     - The routed gate-level Verilog netlist, with the tiles
   * - SPEF
     - Extracted parasitics at the slow and fast corners
   * - SDC
     - Constraints for ``func`` and ``shift`` mode

None of these views has been built yet.
