R55: power-up from drawn start states
=====================================

Cause
-----

The sign-off command allows twelve bench runs at each level. Three of them
power the block up from a random start state: ``resets`` at seed 2 with the
joint reset, ``resets`` at seed 19 with ``rst_n`` alone first and
``axireset`` with ``axil_aresetn`` alone first. Each form was thus tried
from one start state. The bad divider ``divider_ring_no_start.patch`` (a
two-bit ring that only the joint reset loads) fails from a start state of
00 or 11 only; ``make bench-cases`` runs it from two drawn start states on
which it fails. In the sweep below one start state catches it about one
time in three.

Fix
---

``scripts/reset_starts.sh``, run by ``make reset-starts`` and ``make
reset-starts-case`` in ``make ci``, builds the bench as the sign-off command
does (Verilator 5.046, ``--x-initial unique``, the kit's model of the
clock-gate cell) and runs ``resets`` from seeds 1 to 32 in each of the three
forms, 96 runs, four at a time. The bench and the RTL are unchanged; the RTL
stays frozen at ``16e4c14``.

Runs
----

All on the RTL frozen at ``16e4c14`` and the bench of ``d9b174d``, with the
script as committed, on 15 cores with other runs beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R55
     - ``make reset-starts``
     - PASS, 96 of 96 runs end with ``BENCH PASS``; build and runs about
       1.5 minutes
   * - R55
     - ``make reset-starts-case``
     - PASS, 22 of the 96 runs fail on the bad divider: none of the 32 with
       the joint reset, which loads it, 11 of the 32 with ``rst_n`` first and
       11 of the 32 with ``axil_aresetn`` first. The first, ``rst_n`` first at
       seed 3, stops with "alone: axil_phase showed no change in 64 clk edges
       after power-up, so clk_axi is not running"
   * - R55
     - The script without a patch on a copy of ``rtl/`` and ``tests/`` to
       which the bad divider was applied
     - FAIL with exit status 1, "22 of 96 power-ups from drawn start states
       failed", as it must
   * - R55
     - The script with a Verilator that does not know the kit model's
       warning names first on ``PATH``, and with 0 start states
     - exit status 2, "the bench did not build" and "the number of start
       states must be a positive number"

Two further bad dividers were tried by hand and are not in
``tests/cases``: one that keeps ``axil_phase`` through the hold, and one
that keeps the toggle register through it. Each failed all 16 seeds tried
of the joint form, most of them at a joint reset later in the run, so the
fixed joint resets of ``resets`` catch them from any start state.

Not run
-------

The sweep runs on the RTL only. On the final netlists the joint reset from
a random start is judged by the sign-off command's gate-level run of
``resets`` at seed 2 and by the project's four-state reset check.
