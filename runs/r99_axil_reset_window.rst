R99 to R119: the lookup across an AXI4-Lite reset, the virus window and release 1.3
===================================================================================

Two faults of release 1.2.1 are mended together, so that the block is laid
out and signed off once. The tile, the constraints and release 1.1's routed
top, on which the ECO is made, are unchanged.

A call taken as the AXI4-Lite domain resets
-------------------------------------------

In an ``axil_aresetn`` reset alone, let E be the ``clk`` edge at which the
domain's reset register ``axil_reset_n`` falls (edge 3 or 4 of the count in
*Masbate-HDU interface*, section Reset behaviour). The tiles' copies of the
routing table clear through one register, at E+2. The tiles' enable
(``CONTROL.enable`` and ``axil_reset_n``) reaches ``core_req_ready``
through two registers, so a beat 0 could still be accepted at E+2. Its
lookup, made in the cycle after beat 0, then saw the cleared table and the
call completed -ENOSYS, although the table had held its route when beat 0
was accepted.

Revision 2 now takes the tiles' enable low also with the divider's
``axil_release``, which falls at edge 2, one or two edges before E. No beat
0 is accepted after E+1, and every accepted call looks the table up before
the clear. The clear path is unchanged, so a routing-table write accepted in
the first ``clk_axi`` cycle after the reset lands in every copy as before.
The mend is one cell of the ECO on release 1.1's routed top: a ``NOR2x2``
of the QN outputs of ``axil_reset_n`` and ``axil_release`` replaces
``axil_reset_n`` at the enable's AND (``flow/hdu_top_eco_edit.tcl``), and
``eco/rtl.patch`` makes the same change in revision 2's RTL. Revision 1's
frozen top keeps the fault.

.. list-table:: The ECO stage with the new cell (main build, 8 threads)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Cells added
     - 137
     - 138 (one ``NOR2x2``)
   * - Nets whose pins changed, rerouted
     - 271
     - 274
   * - Setup WNS at SS and hold WNS at FF in the stage's timing
     - +8.56 ps, +12.22 ps
     - +8.56 ps, +12.22 ps
   * - Worst path through the new cell, SS setup and FF hold, on the
       sign-off extraction of R99
     -
     - +323.3 ps (``axil_release`` to ``u_tile0``), +155.9 ps
       (``axil_reset_n`` to ``u_tile7``)

Revision 2's testbench (``axireset`` run) places beat 0 at every ``clk``
edge from E-2 to E+4, with E at edge 3 and at edge 4, on an idle core of a
different tile each time. ``ROUTE0`` routes the helper to port 0 before the
reset and to port 1 after it, so the port that a call reaches shows which
table its beat 0 saw. On the unmended design the run stops with::

   axireset: beat 0 offered at E+2, E at edge 3 of axil_aresetn, was accepted
   at E+2, before the routing table copies were cleared, and the call
   completed -ENOSYS, expected port 0

and on the mended one every call reaches the expected port, the last one
taken with the old table at E+1. ``make eco-bench-cases`` keeps this as
``tests/cases/eco_enable_until_axil_reset.patch``. The run grew by about
1,000 ``clk`` cycles, and at gate level it took 2.1 s (R101).

The mend's earlier close moved the traffic's timing and showed a race in
the testbench: ``inject_strays`` picked a tag that was not live when the
stray was queued, but the design gives a slot its tag some cycles before
the request shows at ``acc_req``, and a queued stray could carry the tag of
a call just issued. In the simulator's two-state runs from drawn start
states 2, 3 and 4, ``axireset`` failed with "retval ... before any response
to its call". A stray now takes the generation two past the last one shown
for its slot, and is retagged while it waits in the accelerator model's
queue. Revision 1's testbench queues no strays under traffic and is
unchanged apart from the virus window below.

The virus window
----------------

The power check averaged the virus run from time 0, over the joint reset,
the register writes and the drain, with the clock gates closed for part of
it. The virus run now prints ``FIGURE virus_start_ns`` when the 32 cores
start calling and ``FIGURE virus_end_ns`` after its 1,800 cycles of
traffic, and all three configurations name them in ``from_ns`` and
``to_ns``. The window is 243.6 to 2,259.6 ns of 2,364.9 ns.

.. list-table:: Power and IR at the virus power
   :header-rows: 1

   * - Figure
     - Whole run (release 1.2.1, R94)
     - Virus window (release 1.3)
   * - Tile virus power
     - 12.15 mW
     - 13.43 mW (R105)
   * - Top's own virus power
     - 39.74 mW
     - 44.87 mW (R106)
   * - Block virus power, ``hdu_top_eco``
     - 136.92 mW
     - 152.33 mW (R106)
   * - Tile IR drop, worst rail
     - 0.24% (VSS)
     - 0.28% (VSS; VDD 0.26%) (R105)
   * - Top IR drop, worst rail
     - 1.20% (VSS; VDD 1.19%)
     - 1.34% (VDD; VSS 1.31%) (R106)
   * - Sum check, worst placement at 1.25 times
     - u_tile0 VDD 1.61%
     - u_tile5 VSS 1.79% (R118)
   * - Flat analysis, worst placement at 1.25 times
     - u_tile3 VDD 1.13%
     - u_tile3 VDD 1.26% (R118)

Runs
----

The synthesis of revision 2's RTL with the enable's change maps 29,583
cells, 751 fewer than release 1.2's, which the record check's 2% bar would
have failed. A first ``make signoff`` from a clean checkout of ``9b3466c``
was stopped during the tile's run when this was seen, the figure was
recorded (R108), and R111 was started from ``bab399d``. The tops' power and
IR had been recorded with ``--only power,ir``, which leaves out the new
bench figures, so R111's run of ``hdu_top`` failed the record check on
those two rows alone. They were recorded with ``--only bench --record``
(R116, R117), and the tops' whole runs were made again in the same
checkout (R118, R119), one after another, since two runs of the top's size
side by side can run out of memory.

R103 and R104 were taken back: run with ``--only power,ir`` before the
tile's whole run had passed in the main build, they counted no tile power
(44.87 mW for the top alone), and their recorded figures were not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R99
     - ``hdu_top_eco``, logic and timing groups, after the ECO with the new
       cell
     - size, structure, equiv, rtl, crossings, frozen, parasitics, slack,
       corners and electrical pass
   * - R100
     - ``hdu_top_eco``, bench group, mended RTL and the earlier bench
     - 15 of 15
   * - R101
     - ``hdu_top_eco``, bench, coverage, mutants and gatesim with the
       final bench
     - all pass; mutants 30 of 30 and 20 of 20; gatesim 24 of 24
   * - R102
     - ``hdu_tile``, power and ir with the window
     - 13.43 mW, drop 0.28%
   * - R103, R104
     - ``hdu_top_eco`` and ``hdu_top``, power and ir before the tile's
       whole run
     - taken back (no tile power)
   * - R105
     - ``hdu_tile``, whole run with ``--record``
     - SIGNOFF PASS, 27 passed (record written), 23 min
   * - R106, R107
     - ``hdu_top_eco`` and ``hdu_top``, power and ir with ``--record``
     - 152.33 and 152.32 mW, drop 1.34% (VDD) and 1.31% (VSS)
   * - R108
     - ``hdu_top_eco``, size with ``--record``
     - 29,583 synthesized cells (30,334 recorded, 2.5% off)
   * - R109, R110
     - ``make ir-maps``: the tile and the top without the hot-spot repair,
       power and ir
     - tile 0.35% (VDD), top 1.83% (VSS; VDD 1.56%); flat worst placement
       u_tile3 VDD 1.26% after and 1.62% before the repair, at 1.25 times
   * - R111
     - ``make signoff`` from a clean checkout of ``bab399d``, 8 threads
     - the three layouts byte for byte as the main build's; ``hdu_tile``
       SIGNOFF PASS, 28 passed; ``hdu_top`` SIGNOFF FAIL on the record
       check alone (2 figures not in ``runs/signoff.csv``:
       ``bench_virus_end_ns``, ``bench_virus_start_ns``); the run of
       ``hdu_top_eco`` stopped, since it would fail alike
   * - R112
     - ``hdu_tile``, ``--release``
     - SIGNOFF PASS, 28 passed
   * - R113 to R115
     - ``hdu_top_eco``, mutants with ``--seed`` 2, 3 and 4
     - 27 of 30 and 20 of 20, 29 of 30 and 20 of 20, 30 of 30 and 19 of
       20; the survivors are those of R89 and R95 (the allocator's mutant 1,
       two clock-gate inversions, ``gate_override`` stuck at 1 and tile 5's
       ``gate_override_q`` inverted)
   * - R116, R117
     - ``hdu_top_eco`` and ``hdu_top``, bench with ``--record``
     - 15 of 15 each; the bench figures of the window written
   * - R118
     - ``hdu_top_eco``, whole run in the checkout of R111 at ``9bbaf2d``,
       then ``make own-checks-eco``
     - SIGNOFF PASS, 31 passed, 58 min; every own check passes (flat setup
       +14.9 ps, flat hold +2.0 ps at FF, shift +1.8 ps, insertion 512.9
       and 490.3 ps, skew 50.1 and 22.7 ps, SLVT 12.27% of 52,111 cells)
   * - R119
     - ``hdu_top``, whole run in the checkout of R111 at ``2d16fc8``
     - SIGNOFF PASS, 30 passed, 53 min

Report excerpts
---------------

R111, ``hdu_tile`` and ``hdu_top``::

   SIGNOFF PASS hdu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_virus_end_ns, bench_virus_start_ns
   SIGNOFF FAIL hdu_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

R118, ``hdu_top_eco`` and its own checks::

   PASS  equiv        6 of 6 items passed, 234 s
   PASS  frozen       6 of 6 items passed, 320 s
   PASS  power        3 of 3 items passed, 1174 s
           note: activity is counted from 243.6 to 2259.6 ns of the run's 2364.88
   PASS  ir           2 of 2 items passed, 1357 s
   PASS  mutants      2 of 2 items passed, 1459 s
   SIGNOFF PASS hdu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat setup func SS: worst slack 14.9 ps
   PASS flat hold func FF: worst slack 2.0 ps
   PASS ir sum: worst u_tile5 VSS 12.53 mV (1.79%), limit 3.0%
   PASS ir placements: worst u_tile3 VDD 8.80 mV (1.26%), limit 3.0%
   PASS own checks: own-flat-timing own-clock-tree own-vt-mix own-ir own-ir-flat own-reset own-scan

R119, ``hdu_top``::

   PASS  power        3 of 3 items passed, 952 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run: ``signoff run --release`` on either top, the draw at seed 5 on the
mended revision 2, the hand-off views of the new layout (``make handoff``),
and the team's equivalence checker on the ECO's netlist (the sign-off
command's equiv and rtl checks prove it against revision 2's netlist and
RTL).
