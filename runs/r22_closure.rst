Closure runs at the final repair
================================

These runs judge the frozen RTL with the flow as merged: the ``scan_en``
tree (R10), the shift-mode hold step (R11 to R14), the hot-spot repairs of
the tile (R15) and the top (R20, R21), and the divider of record
``r16_divider_startup.rst``.

Runs that failed
----------------

R23, the first whole top run, stopped in power, IR and gate-level
simulation, and failed parasitics::

   error run: yosys exited with 1: .../layout/final.v:241582: ERROR: Cannot add cell
     `\scan_en_branch_0_0' because a signal with the same name was already created
   fail SS: 582 of 63686 loaded nets have no or partial parasitics (unrouted or open?):
     scan_en_branch_0_0, scan_en_branch_0_0_0, ...

The ``scan_en`` tree stage gave each buffer and its output net one name. The
nets are now named with ``_net`` (``9b57d49``).

R24, the second, was stopped by hand once its power check showed the tiles at
0 mW: the top takes a tile's power only from a tile run on the same GDS, and
the tile's GDS had been written again, with new timestamps, when a make with
``HOTSPOT_REPAIR=0`` on its command line reached the tile's own make. The top's
switch is now ``TOP_HOTSPOT_REPAIR`` (``4de5558``), and the GDS is written
without timestamps, so a rebuild gives the same file (``354284a``).

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Verdict
   * - R22
     - tile
     - ``025b354``
     - SIGNOFF PASS, figures written to ``runs/signoff.csv``
   * - R25
     - tile
     - ``354284a``
     - SIGNOFF PASS, the same figures as R22, written again
   * - R26
     - top
     - ``aa116c5``
     - SIGNOFF FAIL on record alone: the pending row ``hdu_top:record`` had
       nothing left under it once the run wrote the top's row; every other
       check passes, the constraint audit included

R26's constraint audit (sdc, constrained, exceptions and clocks) finished
after 3,774 s (63 minutes), inside the two hours that ``patience = 2``
gives, and passed. With the pending row removed (``6b20fe5``), the release
runs judge every check with the release bars and nothing open: R27 at the
tile (commit ``6660d5d``, whose design files are those of ``6b20fe5``) gave
SIGNOFF PASS. R28, the top's first release run, was stopped after its
macros check had failed to read ``build/hdu_tile/hdu_tile_ss.lib``:
``make handoff``, started beside it, had rewritten the tile's views, whose
flow rules rebuild on dates. The views were rebuilt byte for byte as
before. R29, the top's release run at ``ffc9d40``, gave SIGNOFF PASS, with every check of the top passing.

The bench gained checks after R25 and R26 (``8b489b6``). The tile's and the
top's bench, coverage, mutants and gate-level simulation were run again on
that commit (``--only lock,design,bench,coverage,mutants,gatesim``) and
passed, with mutant survivors 23 at the tile and 9 at the top
(``tests/README.rst`` gives the reason for each).
Both are caught since ``766250e`` (``r35_mutants.rst``, which also corrects
the description of mutant 9).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (R25)
     - Top (R26)
   * - Setup at SS, worst
     - +37.8 ps
     - +17.7 ps (tiles as views), +27.6 ps flat
   * - Hold at FF, worst
     - +8.8 ps
     - +13.6 ps (tiles as views), +8.5 ps flat
   * - Shift hold at FF, flat
     - \-
     - +8.5 ps
   * - Insertion delay at SS
     - 197.5 ps
     - 471.5 to 514.3 ps (``clk``), 485.4 to 492.5 ps (``clk_axi``), flat
   * - Skew at SS
     - 17.5 ps
     - 42.8 ps over the block, 18.9 ps in a tile, flat
   * - Power at the virus workload
     - 12.78 mW
     - 141.85 mW with the eight tiles
   * - Static drop at virus power, VDD / VSS
     - 1.32 / 1.40 mV (0.19% / 0.20%)
     - 7.76 / 9.18 mV (1.11% / 1.31%)
   * - Worst tile placement at 1.25 times, flat analysis
     -
     - u_tile3 VDD, 7.51 mV (1.07%)
   * - SLVT share
     - 3.4% of 36,802 cells
     - 10.0% of 53,842 cells
   * - Router markers
     - 0
     - 0

Before and after the hot-spot repair, at virus power (layouts without the
repair built with ``HOTSPOT_REPAIR=0`` and ``TOP_HOTSPOT_REPAIR=0``, judged by
the ``power`` and ``ir`` checks):

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Before
     - After
   * - tile VDD
     - 2.22 mV (0.32%)
     - 1.32 mV (0.19%)
   * - tile VSS
     - 2.58 mV (0.37%)
     - 1.40 mV (0.20%)
   * - top VDD
     - 10.39 mV (1.48%)
     - 7.76 mV (1.11%)
   * - top VSS
     - 12.35 mV (1.76%)
     - 9.18 mV (1.31%)
   * - worst placement, 1.25 times, flat
     - u_tile3 VDD 9.37 mV (1.34%) with the repaired tile under the top;
       10.55 mV (1.51%) with the unrepaired tile (R44,
       ``r42_ir_before.rst``)
     - u_tile3 VDD 7.51 mV (1.07%)

The maps are ``doc/images/hdu_tile_ir_*`` and ``hdu_top_ir_*``, drawn by
``make ir-maps``. The eight placements of the flat analysis of the repaired
top (``make own-ir-flat``; top is the drop at the tile's pins, tile the
tile's own, both at virus power, and the last column the flat analysis's
worst drop in the placement at 1.25 times the virus power, as a share of
0.7 V). ``r42_ir_before.rst`` gives the same table before the repair, with
the sum of top and tile drops beside it:

.. list-table::
   :header-rows: 1

   * - Placement
     - Rail
     - Bumps over it
     - Nearest bump (dx, dy)
     - Top
     - Tile
     - Flat at 1.25 times
   * - u_tile0
     - VDD / VSS
     - 2 / 2
     - +20.4, -22.3 / +20.4, +27.7 um
     - 3.94 / 4.46 mV
     - 1.32 / 1.40 mV
     - 0.91% / 0.97%
   * - u_tile1
     - VDD / VSS
     - 2 / 2
     - -20.5, +27.7 / -20.5, -22.3 um
     - 4.26 / 3.93 mV
     - 1.32 / 1.40 mV
     - 0.91% / 0.86%
   * - u_tile2
     - VDD / VSS
     - 2 / 2
     - -11.5, +27.7 / -11.5, -22.3 um
     - 4.61 / 4.26 mV
     - 1.32 / 1.40 mV
     - 0.97% / 0.92%
   * - u_tile3
     - VDD / VSS
     - 1 / 1
     - -2.3, +27.7 / -2.3, -22.3 um
     - 4.96 / 4.37 mV
     - 1.32 / 1.40 mV
     - 1.07% / 0.95%
   * - u_tile4
     - VDD / VSS
     - 2 / 2
     - +20.4, +22.2 / +20.4, -27.8 um
     - 3.84 / 4.48 mV
     - 1.32 / 1.40 mV
     - 0.89% / 0.97%
   * - u_tile5
     - VDD / VSS
     - 2 / 2
     - -20.5, -27.8 / -20.5, +22.2 um
     - 4.15 / 3.91 mV
     - 1.32 / 1.40 mV
     - 0.90% / 0.87%
   * - u_tile6
     - VDD / VSS
     - 2 / 2
     - -11.5, -27.8 / -11.5, +22.2 um
     - 4.39 / 4.24 mV
     - 1.32 / 1.40 mV
     - 0.95% / 0.92%
   * - u_tile7
     - VDD / VSS
     - 1 / 1
     - -2.3, -27.8 / -2.3, +22.2 um
     - 4.83 / 4.36 mV
     - 1.32 / 1.40 mV
     - 1.06% / 0.95%

The sum of the sign-off tables (``make own-ir``), which takes each tile as
one load at its centre, gives u_tile0 VDD at 1.62% and passes too.

The project's own checks on R25 and R26 (``make own-checks``): flat timing,
clock tree at SS, TT and FF, Vt mix, IR sum, flat IR per placement, the
four-state reset (every control output known at the end of a 16-cycle joint
reset from unknown values and after it) and the scan shift through all 40
chains pass. The timing excerpt is ``runs/timing_final.rst``.
