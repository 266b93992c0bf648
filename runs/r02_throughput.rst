Sustained throughput and the second assembled-call register
===========================================================

The testbench's workload run (uniform helper mix, accelerator latency 1 to
59 cycles) measures the calls accepted by the three accelerator ports per
1,000 cycles after warm-up. The goal is at least 2,850.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``CALLS_IN_FLIGHT``
     - Calls per 1,000 cycles (seed 1)
     - Tile cells
   * - one assembled call per core
     - 16
     - 2,807
     - 20,816
   * - one assembled call per core
     - 20
     - 2,801
     - 23,207
   * - two assembled calls per core
     - 16
     - 2,792
     - 26,606
   * - two assembled calls per core
     - 20
     - 2,899
     - 29,020
   * - two, freed slots counted at once
     - 16
     - 2,860
     - 26,733

Cause. With one assembled call per core the supply of issuable calls is the
limit: a tile keeps requesting a port after a grant only if a second core has
a call for it, and the power virus (latency 1 to 2) reached only 2,852. The
remedy in the specification, a second assembled-call register per core port, moved the
limit to the call table: at 16 slots a tile had fewer than two free slots in
about 48% of cycles. The free-slot count then lagged one cycle behind the
slot states. Counting a slot that is freed in the current cycle as free for
the next request closed the gap.

Fix. Second assembled-call register and the exact free-slot count, at
``CALLS_IN_FLIGHT`` 16: 2,860, and 2,854 to 2,881 over seeds 1 to 5. The
Python throughput model agrees on the trend (2,829 at 16 with
one register, 2,930 with two). The tile grows to 26,733 cells, 14% over the
specification's estimate, which the size check allows.

Left open. The margin over the goal is 10 calls per 1,000 cycles at seed 1.
