R72 to R86: revision 2 by functional ECO, release 1.2
=====================================================

Revision 2 adds a clear of the three event counters by a register write and
reads ``0x4844_5502`` from ``ID`` (*Masbate-HDU interface*, section
Clearing the event counters). It is made as an edit of release 1.1's routed
top (``build/hdu_top/final.odb`` as make builds it at ``9fcae09`` and since),
not by building the top again. The RTL and testbench stay frozen, and their
changes are the patches ``eco/rtl.patch`` and ``eco/tests.patch``. The tile
is release 1.1's, unchanged.

The patch
---------

The clear of a counter is the AND of the write's ready register, the
AXI4-Lite domain's reset register, the counters' own copy of the core reset,
the divider's gate enable, any strobe and the counter's address, all read
from existing registers and nets (*Masbate-HDU specification*, section
Revision 2 by ECO). Each accumulator's D pin gets a gate: an AND with the
active-low clear on the 80 high bits, and on the 16 low bits an AND-OR that
loads the total's register on a clear. The ID's address decode moves from an
OR input of read bit 0, which is tied low, to a new OR gate ahead of read
bit 1's output register.

.. list-table:: The edit of R74, the delivered layout (log of the ECO stage)
   :header-rows: 1

   * - Part
     - Cells
   * - Decode: ``AND5x1`` 2, ``AND4x1`` 2, ``NOR3x2``, ``NOR2x1``,
       ``NAND3x2``, ``NAND2x2`` 2, ``OR2x2`` 2
     - 11
   * - Clear buffers, ``BUFx4`` four for each counter's 37 or 38 loads
     - 12
   * - D-pin gates: ``AND2x2`` 80, ``AO21x1`` 16 with ``NOR2x1`` 16
     - 112
   * - ``ID``: ``OR2x2`` and ``TIELOx1``
     - 2
   * - Added (sign-off ``cells_added``)
     - 137
   * - Removed, resized, moved (sign-off)
     - 0, 0, 0
   * - Nets whose pins changed, rerouted by the stage
     - 271
   * - Nets whose wires differ from the start (sign-off ``nets_rerouted``)
     - 475
   * - Run time of the ECO stage, and of its GDS
     - 16 s and 84 s on 8 threads

The router's incremental detailed route changed the wires of 204 nets
beside the 271 that the stage destroyed. The antenna check found nothing
(the kit's LEF has no antenna rules), and the route and the route with fill
had no markers.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R72
     - First ECO layout, with the core reset taken from its register
     - The register stands at the west edge (x = 24 um), so the decode's
       NOR3 stretched the core reset's net across the die, and legalization
       put it 15.4 um from its place. The flow's own timing gave the new
       clear path +19.3 ps of setup at SS. Not judged by sign-off. The
       edit then took the core reset from the counters' own inverted copy,
       and drives the long nets from x2 cells.
   * - R73
     - Second ECO layout, sign-off ``--only`` on the logic and timing groups
     - ERROR: the new nets had the names of their driving cells, which the
       sign-off command's netlist reader refuses ("a signal with the same
       name was already created"), and 118 nets had no parasitics. Slack
       and electrical passed. New nets now end in ``_net``.
   * - R74
     - Third ECO layout, the delivered one; sign-off ``--only`` frozen,
       goals, equiv, rtl, structure, crossings, size
     - PASS: frozen 6 of 6, equivalence with the patched RTL's netlist and
       with the patched RTL, 137 cells added, none removed, resized or
       moved
   * - R75
     - R74, sign-off ``--only`` parasitics, slack, electrical, clocks,
       grid, macros
     - PASS
   * - R76
     - R74, whole sign-off run with revision 1's bench (the testbench
       patch was not ready)
     - Every check but those of the bench passed, DRC, LVS, IR, power and
       the constraint audit included (65 minutes). The bench, coverage,
       mutants and gate-level runs failed where revision 1's bench expects
       ``ID`` 0x4844_5501, as they must.
   * - R77
     - Sign-off ``--only`` lock, design, bench, coverage, mutants with the
       testbench patch
     - PASS: twelve runs in 4.6 s, 100% of lines and branches, 30 of 30
       and 20 of 20 mutants
   * - R78
     - Whole run with ``--record``, beside release runs of the tile and the
       top
     - Lost: the three runs together took all 47 GB, and the kernel ended
       the ECO run's main process. The top's release run was stopped, and
       the record run started again alone (R79).
   * - R79
     - Whole sign-off run of ``hdu_top_eco`` with ``--record``, at
       ``fec7b0f``
     - SIGNOFF PASS, 30 checks, in 65 minutes; wrote the configuration's
       rows of ``runs/signoff.csv``
   * - R80
     - ``make own-checks`` on R76's layout, netlist and parasitics, which
       are R79's
     - PASS, every check
   * - R81
     - Release run of ``hdu_tile`` at ``fec7b0f``
     - SIGNOFF PASS, nothing open
   * - R82 to R84
     - ``make signoff`` from a clean clone at ``e2a6701``, whose make had
       first built the three layouts (17 minutes on 4 threads, each file
       byte for byte that of the main build, and release 1.1's top that of
       R69)
     - ``hdu_tile`` SIGNOFF PASS (R82). The two tops ran side by side, as
       that commit's ``make signoff`` had them, and both were lost (R84):
       the kernel ended ``hdu_top``'s main process for want of memory with
       R85 beside it, and ``hdu_top_eco``'s, after its LVS, with the rerun
       R83 beside it. ``make signoff`` now runs the three one after another.
   * - R83
     - ``signoff run signoff/hdu_top.toml`` in the clean build of R82
     - SIGNOFF PASS
   * - R85
     - Release run of ``hdu_top`` at ``3631d1d``
     - SIGNOFF PASS, nothing open
   * - R86
     - Release run of ``hdu_top_eco`` at ``e2a6701``, in the clean build of
       R82
     - SIGNOFF PASS, nothing open

Hand-off
--------

``make handoff`` in the clean build of R82 wrote the views of the ECO'd top
and the tile in 14 minutes on 2 threads. The ECO'd top's abstract has
release 1.1's 7,987 pins with their 30,491 shapes and its size
(``scripts/lef_pins.py``), and each of the 12 stand-alone constraint files of
each level gave the project's slack in both modes at SS, TT and FF (36
comparisons a level, none failed). The top's views read the parasitics of
the ECO'd top's first run in that build (R84), which its parasitics check
had passed before the kernel ended the run.

``make own-check-cases`` in the main build showed each of the project's own
checks failing on its bad input, the new pin comparison's
``tests/cases/lef_pins_moved`` among them (ten cases).

Before and after
----------------

The table compares the top's whole run of release 1.1 (R67, whose figures
R69 repeated one for one) with R79. It was written by
``scripts/run_compare.py build/signoff/hdu_top/report.json
build/signoff/hdu_top_eco/report.json``. Slack is the sign-off command's,
with the tiles as their timing views, at each mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, R67 (hdu_top)
     - ECO, R79 (hdu_top_eco)
   * - ``setup_slack_func_FF`` (ps)
     - 251.2
     - 251.2
   * - ``setup_slack_func_SS`` (ps)
     - 5.6
     - 5.6
   * - ``setup_slack_func_TT`` (ps)
     - 174.2
     - 174.2
   * - ``setup_slack_shift_FF`` (ps)
     - 7,596.6
     - 7,596.6
   * - ``setup_slack_shift_SS`` (ps)
     - 7,336.9
     - 7,336.9
   * - ``setup_slack_shift_TT`` (ps)
     - 7,504.9
     - 7,504.8
   * - ``hold_slack_func_FF`` (ps)
     - 10.2
     - 10.2
   * - ``hold_slack_func_SS`` (ps)
     - 25.8
     - 25.8
   * - ``hold_slack_func_TT`` (ps)
     - 17.7
     - 17.7
   * - ``hold_slack_shift_FF`` (ps)
     - 9.6
     - 9.6
   * - ``hold_slack_shift_SS`` (ps)
     - 25.8
     - 25.8
   * - ``hold_slack_shift_TT`` (ps)
     - 17.7
     - 17.7
   * - ``power_mw`` (mW)
     - 136.91
     - 136.92
   * - ``ir_drop_pct`` (%)
     - 1.198
     - 1.198
   * - ``placed_cells``
     - 51,973
     - 52,110
   * - ``cell_area_um2`` (um2)
     - 8,238.3
     - 8,251.0
   * - ``wire_length_um`` (um)
     - 1,067,241
     - 1,068,172
   * - ``vias``
     - 819,192
     - 820,854
   * - ``router_violations``
     - 0
     - 0
   * - ``drc_violations``
     - 0
     - 0
   * - ``cells_added``
     - -
     - 137
   * - ``cells_moved``
     - -
     - 0
   * - ``cells_removed``
     - -
     - 0
   * - ``cells_resized``
     - -
     - 0
   * - ``nets_rerouted``
     - -
     - 475

Timing, power and the drop did not move at the figures' precision. The
worst setup path at SS (+5.6 ps, the core ports into the tiles) and the
worst hold path at FF (+9.6 ps in shift mode, +10.2 ps in functional mode)
are the same paths as in release 1.1. The ECO stage's own timing of the new
paths, on its extraction with both corners loaded, keeps +72.6 ps of setup
at SS (from the core reset through the decode to ``count_stray[3]``; the
paths from the write's ready register have more) and +35.8 ps of
hold at FF (``total_stray[2]`` to ``count_stray[2]``), and ``ID``'s new OR
gate keeps +640 ps of setup on ``clk_axi``.

The project's own checks, on R69's runs for release 1.1 and on R79's (R80)
for the ECO'd top:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (R69)
     - ECO (R80)
   * - Flat setup, functional mode, SS and FF
     - +14.9 ps, +259.4 ps
     - +14.0 ps, +259.4 ps
   * - Flat hold, functional mode, SS and FF
     - +25.8 ps, +2.0 ps
     - +25.8 ps, +2.0 ps
   * - Flat hold, shift mode, SS and FF
     - +25.8 ps, +1.8 ps
     - +25.8 ps, +2.1 ps
   * - Insertion delay at SS: ``clk``, ``clk_axi``
     - 513.0 ps, 490.3 ps
     - 513.0 ps, 490.3 ps
   * - Skew at SS: block, ``clk_axi``, each tile
     - 50.1 ps, 10.3 ps, 22.7 ps
     - 50.1 ps, 10.3 ps, 22.7 ps
   * - Static IR at virus power, sign-off, VDD and VSS
     - 1.195%, 1.198%
     - 1.195%, 1.198%
   * - Static IR at 1.25 times, sum check, worst placement
     - u_tile0 VDD 1.61%
     - u_tile0 VDD 1.61%
   * - Static IR at 1.25 times, flat analysis, worst placement
     - u_tile3 VDD 1.13%
     - u_tile3 VDD 1.13%
   * - Virus power of the block
     - 136.91 mW
     - 136.92 mW
   * - SLVT share of the top
     - 12.3% of 51,973 cells
     - 12.27% of 52,110 cells
   * - Four-state reset, scan shift through 40 chains
     - pass
     - pass, on the ECO's netlist

The flat setup path is the same (``core_wb_ready[22]`` into ``u_tile5``).
Its input budget counts from the register nearest the mean clock arrival,
which is another one on the ECO's extraction, and that moves it by 0.9 ps.
The flat hold in shift mode rose by 0.3 ps on the same kind of change.

The tile is release 1.1's. Its release run R81 gave SIGNOFF PASS with the
figures of R68 (setup +26.2 ps, hold +2.4 ps at FF, 12.147 mW).
