R45 to R52: power-up with one reset alone, and release 1.0.3
=============================================================

Cause
-----

A reading of the reset tests against *Masbate-HDU interface*, section Reset
behaviour, found three gaps in the testbench. Each reset alone at its
minimum length was tried only after a joint reset had put the block in a
known state, never from a random start. The bench let the AXI4-Lite ports
stay active one ``clk_axi`` cycle longer after ``axil_aresetn`` than the
interface allows: they must be quiet after the first ``clk_axi`` edge after
edge 2, and the bench required it only after the second. The host held
``axil_bready`` and ``axil_rready`` high, so no response ever waited.

Fix
---

Commit ``9f677c4`` changes the bench only; the RTL stays frozen. A run given
``+first=rst_n`` or ``+first=axil_aresetn`` powers up with the two resets
alone, each at exactly its minimum length, from the start state, and learns
the ``clk_axi`` phase from ``axil_phase`` in between, as the integration
notes tell a user to. ``axireset`` does so with ``axil_aresetn`` first and
``resets`` at seed 19 with ``rst_n`` first, because the sign-off command
allows twelve runs. The quiet window after ``axil_aresetn`` starts at the
first ``clk_axi`` edge after edge 2, and the host stalls about a quarter of
the responses in the reset runs. From R46's bench log (``resets`` at seed
19)::

   [0] alone: rst_n low for its minimum from the start state, axil_aresetn high
   [6] clk_axi phase learned: axil_phase changed between clk edges 5 and 6, clk_axi edges on odd clk edges
   [19] alone: axil_aresetn low for its minimum, 12 clk edges after the rst_n release
   [47] alone: rst_n low at clk edges 1 to 8, axil_aresetn at 21 to 36

Four bad designs joined ``make bench-cases``, and each fails as it must:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Failure
   * - ``axil_aresetn_moves_phase.patch``
     - ``resets``, seed 2
     - ``axil_phase held between clk edges 4076 and 4077, so the clk_axi
       phase moved``
   * - ``response_ignores_rready.patch``
     - ``resets``, seed 2
     - ``read response withdrawn or changed while rready was low``
   * - ``bvalid_not_held_in_reset.patch``
     - ``resets``, seed 2; the earlier bench passed it
     - ``AXI4-Lite port active while its domain is in reset (... bvalid 1
       ...)``
   * - ``divider_ring_no_start.patch``
     - ``resets`` at seed 19 and ``axireset``, each from a drawn start state
     - ``so clk_axi is not running`` and ``so clk_axi had two edges in a
       row``; every other run passes on it

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R45
     - Tile: lock, design, bench, coverage and mutants with the new bench
     - pass; 29 of 30 mutants by the twelve runs, 30 of 30 with
       ``timeoutwrap``, 20 of 20 in control logic, line and branch coverage
       100%
   * - R46
     - Top: the same checks
     - pass; 30 of 30 mutants, 20 of 20 in control logic,
       ``dispatch_per_kcycle`` 2,885
   * - R47
     - Tile: ``drc`` with ``--seed`` 2, 3 and 4 on the layout of ``6800de2``
     - pass, 0 violations in each draw of 36 of the 81 windows
   * - R48
     - Top: ``drc`` with ``--seed`` 2, 3 and 4 on the same layouts
     - pass, 0 violations in each draw of 188 of the 936 windows
   * - R49
     - Tile: whole run of ``make signoff`` from a clean checkout at
       ``2067647``
     - SIGNOFF PASS, 28 passed; every figure as in R40
   * - R50
     - Top: whole run of the same ``make signoff``, then the own checks
     - SIGNOFF PASS, 30 passed; every figure as in R41 but branch coverage,
       100% in place of 99.2%; the constraint audit took 2,979 s; every own
       check passes, with the same lines as on R41
   * - R51
     - Tile: ``signoff run --release`` in the same checkout
     - SIGNOFF PASS, 28 passed; survivor 23 at the release bar, as in R38
   * - R52
     - Top: ``signoff run --release`` in the same checkout
     - SIGNOFF PASS, 30 passed

The layouts of R49 and R50 are byte for byte those of R40 and R41 (GDS
SHA-256 ``5fbc969b...`` for the tile and ``84fc346a...`` for the top), since
only the bench and documents changed. ``make own-check-cases`` in the same
checkout showed each own check failing on its bad input. Lines of R50::

   SIGNOFF PASS hdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat setup func SS: worst slack 27.6 ps
   PASS flat hold func FF: worst slack 8.5 ps
   PASS flat hold shift FF: worst slack 8.5 ps
   PASS ir placements: worst u_tile3 VDD 7.51 mV (1.07%), limit 3.0%
   PASS reset: no control output unknown at the end of reset or in 32 cycles after it
   PASS scan: every chain shifted its pattern intact
   PASS own checks: own-flat-timing own-clock-tree own-vt-mix own-ir own-ir-flat own-reset own-scan

Not run
-------

The sign-off command's DRC judges a drawn sample of windows. R47 and R48 add
three more draws at each level, but no run has put every window of the
top through the deck. ``make ir-maps`` and ``make handoff`` were not run
again, since the layouts did not change.
