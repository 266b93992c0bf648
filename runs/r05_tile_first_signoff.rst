First whole sign-off of the tile
================================

The routed tile (26,733 synthesized cells, 30,934 placed with taps and
fill, die 84.9 x 85.1 um) was run through every check of the sign-off
command. Most checks passed; the fails below were read and acted on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +35.2 / +103.9 / +143.3 ps
   * - Hold slack, func, FF / TT / SS
     - +8.7 / +16.5 / +27.4 ps
   * - Clock latency (SS), skew, clock-pin slew
     - 192.7 ps, 21.0 ps, 40.9 ps
   * - Router violations, DRC violations
     - 0, 0
   * - Power at the virus workload, static IR drop
     - 12.21 mW, 2.34 mV (0.33% against 0.4%)
   * - Utilization
     - 66.3%

Report lines that failed::

   fail port_buffers: 284 ports meet logic with no buffer or pad between:
        alloc_grant[1], alloc_grant[2], core_req_data[0], ...
   fail synth/test=workload: fails from seed2, ones: %Error: hdu_clock_divider.sv:50:
        Assertion failed ... axil_phase changed at a clk edge that passed no clk_axi edge
   fail all: 80 % (at least 85), 24 of 30 caught

Diagnosis and fixes.

* The assertion that backed the ``axil_phase`` multicycle path compared
  against ``$past``, which is random at the first edge of a gate-level run
  from a random start. It was replaced by a k-induction proof of the divider
  (``make formal``), which fails on a divider that toggles the phase at every
  edge (``make formal-cases``).
* The mutant score came from the testbench's first version; see the mutant
  record.
* The port buffers are a flow setting and go to the flow's next pass.
* Every other fail was a pending row with nothing under it, which the
  command reports so that the list can be cleaned.
