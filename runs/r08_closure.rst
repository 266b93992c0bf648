Closing the top's route and the tile's sign-off
===============================================

Changes after the first route of the top (record r06):

* the tile pads 60 ps of hold inside itself at its registered pins, so the
  top's derated tree no longer needs hold buffers on nets into the tiles;
* ports of both levels get buffers (the tile's first sign-off failed
  ``port_buffers`` on 284 ports);
* the output FIFOs, return lanes and AXI4-Lite reset registers are guided
  into the 22 um east band with their fan-in, each accelerator port's pins
  take a third of the east edge, and the east band has its own clock taps;
* scan chains are stitched clock by clock in 10 um windows;
* the top places for wire length, repairs setup and hold but not slew at
  global route, and runs up to three rounds of routed repair.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - Top before
     - Top after
     - Tile after
   * - Setup WNS / TNS
     - -64.4 / -271 ps
     - +7.9 / 0 ps (flow's extraction)
     - +28.9 / 0 ps (sign-off)
   * - Hold WNS
     - -84 ps
     - met
     - +6.3 ps at FF (sign-off)
   * - Hold buffers
     - about 7,400
     - 2,174 (94% in the east band)
     - 5,828 (the pin pad)
   * - Router markers
     - 2,680
     - 0
     - 0
   * - Clock insertion, spread
     - 545 to 583 ps, 38 ps
     - at most 491 ps, 31 ps
     - 198 ps, 15 ps

One path was left: a clk register that sampled ``axil_aresetn``, added so
that four-state simulation could start the divider from unknown values. The
input is launched on ``clk_axi`` with up to 1,000 ps of delay and may change
at the edge itself, and the register captured it one ``clk`` period later,
so setup and hold together came to -74 ps at SS whatever the skew. The
sample was taken back out of the RTL; the four-state start-up is an open
item again (see ``signoff/pending``).

The tile's whole sign-off run on this layout gave SIGNOFF PASS (26 checks,
``runs/signoff.csv``), with 12.77 mW at the virus workload and 2.58 mV
(0.37%) of static drop on VSS against the tile's 0.4% share.
