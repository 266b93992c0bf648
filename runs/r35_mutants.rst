Every mutant caught
===================

Release 1.0.1 left one mutant of each level's sign-off draw alive. These
runs answer both with a test and sign off both levels again on the same
layouts. Nothing in ``rtl/``, ``constraints/``, ``flow/`` or ``tools/`` that
builds a layout changed: the routed DEF, GDS and synthesized netlist of each
level have the SHA-256 sums of release 1.0.1 (compared in the runs'
``report.json`` inputs).

The top's mutant 9
------------------

The sign-off command describes it as "``u_allocator.skipped_next[2]``
inverted in ``if (!reset_n) begin``, Yosys's ``$mux``, pin B, bit 2". The
records of R4 and R22 and the testbench notes of release 1.0.1 took it for
the reset value of port 2's mark, which the reset order would hide. The
mutated netlist that the command leaves (``mutants/mutated.v``) shows the
multiplexer ``core_reset_n ? {skipped_next[2] ^ on[9], skipped_next[1:0]} :
3'h0``: pin B is the value loaded out of reset. The mutant loads port 2's
mark register with the inverse of its next value in every cycle, so port 2
counts as marked whenever it was not, and a real mark of port 2 is lost in
the register.

That changes the grant order only where marks meet. A trace of the
accelerator requests (``workload``, ``backpressure`` and ``directed`` at seed
1, RTL) differed between the design and the mutant from cycle 282, 505 and
2,502, while every check of the bench passed: the bench checked the
allocator only through bounds and least shares. The specification fixes one
exact sequence that needs no model of the tiles (*Masbate-HDU
specification*, Allocator): when one tile asks for all three ports in one
cycle, the first port of that cycle's order grants it, and the other two are
skipped and marked in the same cycle and served in their order of evaluation
in the next two cycles. ``directed`` now sends one call from each of three
cores of every tile to ports 0, 1 and 2 together, three times, on each
residue of the cycle count modulo 3, and requires the three calls to reach
their ports on consecutive cycles in the rotating order, with each port
first once. The design gives 1, 2, 0, then 2, 0, 1, then 0, 1, 2 in every
tile. With the mutant, the try that starts in the order 0, 1, 2 gives 0, 2,
1, because port 2's false mark makes it the older one ("tile 0: the port 1
call came 2 cycles after the port 0 call, expected 1",
``tests/cases/allocator_port2_mark_inverted.patch``).

The tile's mutant 23
--------------------

Slot 3's timeout enable stuck at 1 shows only after a call has waited 2^16
cycles with timeouts off. The run that catches it, ``timeoutwrap``, is
66,200 cycles long, too long for the ten seconds that each gate-level run
is given. The tile's configuration now lists it as an extra bench run
(``[[extra_bench]]``), which the sign-off command uses for coverage and
mutants but not for gate-level simulation and not at a release.

Testbench cases
---------------

The eight bad designs of ``tests/cases`` had been run by hand. ``make
bench-cases`` (in ``make ci``) runs each from
``tests/cases/bench_cases.tsv`` and requires its message, after the same run
has passed on the unchanged design; all eight stop as they must, in 17
seconds. On the bad table ``tests/cases/bench_cases_unseen.tsv`` the target
fails ("+test=directed did not fail on
call_table_slot3_timeout_always.patch").

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Verdict
   * - R35
     - The tile's whole run at ``ea1d129`` with the extra bench entry of
       ``766250e``
     - SIGNOFF PASS, 28 passed; mutants 30 of 30 and 20 of 20 (29 of 30 by
       the twelve runs alone); figures as R31
   * - R36
     - The tile's whole run at ``766250e``
     - SIGNOFF PASS, 28 passed; mutants as R35; figures as R31
   * - R37
     - The top's whole run at ``766250e``, started beside R36
     - SIGNOFF FAIL: levels ("no run of its own has judged this GDS") and
       record (``power_mw`` 39.593 against 141.85). R36 empties the tile's
       run folder when it starts, so the top found no tile run and took the
       tiles' power as zero. Every other check passed, mutants 30 of 30 and
       20 of 20. The tile's run must end before the top's starts, as ``make
       signoff`` orders them
   * - R38
     - The tile's release run (``--release``) at ``6800de2``, whose tile
       inputs are those of ``766250e``
     - SIGNOFF PASS, 28 passed; mutant 23 survives, since the extra bench
       run does not count at a release, and the bar passes
   * - R39
     - The top's release run (``--release``) at ``6800de2``, after R36
     - SIGNOFF PASS, 30 passed, with nothing open; mutants 30 of 30 and 20
       of 20 with no survivor; figures as R32
   * - R40
     - ``make signoff`` from a clean checkout at ``6800de2``: the tile
     - SIGNOFF PASS, 28 passed; figures as R31
   * - R41
     - ``make signoff`` from a clean checkout at ``6800de2``: the top, then
       ``make own-checks``
     - SIGNOFF PASS, 30 passed; figures as R32; every own check passes,
       with the figures of R32

R40 and R41 built both levels again: the synthesized netlists, the tile's
slow timing view, and both levels' routed DEF and GDS files are byte for
byte those of R31 and R32 (SHA-256 compared).

Excerpts of the two release runs (``--release``, R38 and R39)::

   PASS  mutants      2 of 2 items passed, 840 s
           note: survivor 23 (all): rtl/hdu_call_table.sv:333: u_call_table.g_slot[3].slot_timeout_enable_q stuck at 1
   SIGNOFF PASS hdu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 1770 s
   SIGNOFF PASS hdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutants file of R39 lists 50 mutants, each "caught"; number 9 was
caught by ``test=directed``.
