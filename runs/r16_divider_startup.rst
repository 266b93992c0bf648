Divider start-up and the top on the frozen RTL
==============================================

The four-state reset check failed on R9: from unknown register values the
divider, ``clk_axi``, the AXI4-Lite domain and every ``core_req_ready`` stayed
unknown after both resets, because the divider's hold condition waited for a
``clk_axi`` register of ``axil_aresetn`` that needed ``clk_axi`` edges. Two
RTL changes followed (the specification, Clocks, resets and modes, gives the
scheme), then four top runs.

First change and its routes
---------------------------

Commit ``c8759fb`` brought ``axil_aresetn`` into ``clk`` through a
two-register synchronizer, closed the gate under a joint reset instead of
holding it open, and bounded the path into the synchronizer by a maximum
delay of 1,500 ps. R16, its first route, missed on that one path::

   Startpoint: axil_aresetn (input port clocked by clk_axi)
   Endpoint: u_reset_control.u_axil_reset_synchronizer.first_stage$_DFF_P_
                          1000.00 1485.71 ^ input external delay
                          1500.00 1500.00   max_delay
                                   -31.21   slack (VIOLATED)

The input delay counts from the mean ``clk_axi`` arrival (486 ps at SS), and
``-ignore_clock_latency`` keeps that part, so 1,500 ps left no room. Hold on
the same path was -63.7 ps, because hold repair adds no delay to a path that
misses setup. The bound is now one ``clk_axi`` period (2,239.6 ps). R17 met
the path (setup +416 ps, hold +28 ps at SS) and missed setup by a few ps on
core port paths (worst -4.7 ps in the flow's own extraction, table below),
which came from the flow reading the SDC on estimated wires, where
the register nearest the mean arrival was 45 ps late. The routed stage now
reads the SDC again after extraction, as sign-off does.

R18, a whole top sign-off of R17, was stopped after its macros check, with
the machine at 46 of 47 GB in five sign-off runs at once. By then design,
size, placement, structure, equivalence, bench, grid, RTL and macros had
passed, and crossings had failed::

   fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_tile7.scan_in[3] (clk).

An edit of the SDC had cut the scan ports' budgets from its end, so the
scan inputs had no input delay. They were restored (``14ef292``).

The constraint audit
--------------------

R9's audit had not finished in 50 minutes. Its script searches from each of
the top's 7,985 ports, twice, one search at a time. In a session on R9's
layout, 20 searches from ``core_req_data`` inputs took 6.6 s, both with the
project's input delays and with plain ``-clock clk`` delays, and 20 to
outputs took under 10 ms, so the audit needs about 65 minutes a mode and its
cost does not come from the project's SDC. The top's configuration sets
``patience = 2``.

Second change
-------------

The testbench's reset runs from random start states failed at seven of the
seeds 1 to 100 (``resets``, seed 19: ``axil_rvalid`` high while both resets
held the domain, and a read response taken at the first ``clk_axi`` edge of
the restart). The divider's four-cycle count started from whatever its
registers held, so the gate could stop before the register file had taken
its reset. The four-state check on the synthesized top also showed the
AXI4-Lite handshake outputs and then every ``core_req_ready`` unknown. Commit
``16e4c14`` keeps the domain's reset in a ``clk`` register of the divider
that changes only at ``clk_axi`` edges or when the gate stops, holds the
handshake outputs and the tiles' enable low while it is asserted, and adds
the register to the proof. All seeds 1 to 100 of ``resets`` and 1 to 30 of
``axireset`` then passed, the four-state check passed on the synthesized
netlist, and the RTL was frozen there.

R19
---

R19 is the flow as merged at that point: the frozen RTL, the ``scan_en``
tree stage (R10), the shift-mode hold step (R11 to R14) and the tile with its
supply repair (R15), built from the floorplan with 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - R16
     - R17
     - R19
   * - Setup WNS at SS
     - -31.2 ps
     - -4.7 ps
     - +25.1 ps
   * - Hold WNS at SS / FF
     - -63.7 / -48.2 ps
     - +27.7 / +9.8 ps
     - +30.8 / +13.8 ps
   * - ``clk`` spread at SS
     - 28.9 ps
     - 38.8 ps
     - 32.0 ps
   * - Router markers after fill
     - 0
     - 0
     - 0
   * - Placed cells (scan stitch)
     -
     -
     - 57,567

Not checked on R19 here: the sign-off command's whole run, which the top's
record gives.
