First synthesis and the size of the call table
==============================================

The tile was synthesized at the slow corner with the project's synthesis
script (tools/), sweeping ``CALLS_IN_FLIGHT`` through a parameter override
that the RTL itself never uses. The RTL then had one assembled-call
register per core port.

.. list-table::
   :header-rows: 1

   * - ``CALLS_IN_FLIGHT``
     - 8
     - 10
     - 12
     - 14
     - 16
     - 18
     - 20
   * - Tile cells
     - 16,114
     - 17,379
     - 18,426
     - 19,421
     - 20,816
     - 22,050
     - 23,207

By cell count alone, 20 comes nearest the 23,500 of the specification. The
sustained workload decided otherwise (see the throughput record): at 16 and
at 20 the testbench gave 2,807 and 2,801 calls per 1,000 cycles, so the
table was not the limit.

The top synthesized to 26,844 of its own cells (29,484 after the tile's
timing view was read), against an estimate of 18,400. Most of the
difference is the three output FIFOs (about 6,000 cells each, storage plus
the data-path enables that keep stored calls safe under the clock-gate
override) and the column registers. The locked ``cells`` of 36,800 with the
size check's 1.5 factor leaves room, so the FIFOs were kept as they are.
