Mutant score
============

The sign-off command's mutant check (30 mutants over all modules, at least
26 caught, and 20 in control logic, at least 14 caught) was run with
``--only design,bench,coverage,mutants`` on copies of the working tree.

.. list-table::
   :header-rows: 1

   * - Testbench
     - All modules
     - Control logic
     - Lines
     - Branches
   * - first version
     - 23 of 30
     - 16 of 20
     - not measured
     - not measured
   * - every tile and core exercised
     - 29 of 30
     - 20 of 20
     - 100%
     - 99.1%

Cause. Most survivors sat in one tile or one core (a routing copy's reset
value in tile 4, a slot leak in tile 3, an expired flag kept on reuse in
tile 7), which showed that capacity, timeouts with reuse and full routing
tables were checked only on some tiles. The testbench now fills every tile to
its 16 calls, times out and reuses all 128 slots, uses every routing entry
with every port value after partial reprogramming, and lets cores pause
between beats.

Left open. Mutant 9 (the reset value of one allocator skip flag) survives: the
allocator leaves reset one cycle before the tiles, so the flag clears before
any tile can request. Only a one-cycle reset, shorter than the specified
minimum, would show it.

Correction (``r35_mutants.rst``): mutant 9 is not a reset value. It loads
port 2's mark register with the inverse of its next value out of reset, and
the bench now catches it.
