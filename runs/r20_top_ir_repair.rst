Top IR hot spots and their repair
=================================

Two layouts of the top were built from the current RTL with the committed
flow: R20 without the hot-spot repair (``TOP_HOTSPOT_REPAIR=0``, in
``build/hdu_top_norepair``) and R21 with it (the default, in
``build/hdu_top``). R20 was first built before the repair existed. A rebuild
with ``TOP_HOTSPOT_REPAIR=0`` gave the same DEF. Both have 0 router markers. Each was run through the
sign-off command's ``power``, ``ir`` and ``slack`` checks at the power-virus
workload, then through ``make own-ir-flat``, ``make own-clock-tree`` and
``make ir-draw``. The tile is the signed-off tile of R8.

The tile's whole run R8 is on older RTL, so the sign-off command does not
take its power for the tiles at the top. The runs therefore used a local
configuration that includes ``signoff/hdu_top.toml`` and sets
``power.macro_mw.hdu_tile`` to R8's 12.77 mW, the value that R9 took from R8.
``make ir-maps`` uses ``signoff/hdu_top.toml`` alone, and needs a whole tile
run on the same RTL under ``build/signoff/hdu_tile``.

How the top carries a tile's current
------------------------------------

The top's voltage table has one row per tile and rail, on M1 at the tile's
centre (``u_tile5,VSS,M1,137.367,45.633``). The whole 12.77 mW of a tile
enters the top's network at that one node, so the top's figure for a tile is
neither the drop at its M6 pins nor where its current goes. On R20 the node
of ``u_tile5`` drops 12.07 mV on VSS, about twice the worst drop at that
tile's pins in the flat analysis (5.87 mV). The per-placement sum of
``make own-ir`` adds the tile's own worst drop to that node. It therefore
cannot see how each placement lines up with the bumps, and it ranks the
placements differently from the flat analysis: ``u_tile5`` VSS is its worst
(2.62% on R20) but one of the best in the flat analysis (1.37%), and
``u_tile3`` VDD, with one VDD bump over it, is the flat worst.

``make own-ir-flat`` builds one network of the top and the eight tiles with
the tiles' own grids and cells, fed at the 240 bump points alone, and gives
every cell its power from the two runs (674,810 cells, 142.7 mW on R20).
The check takes about 20 seconds. For the top's own cells its drops differ
from those of the top's analysis by 0.3 mV (VDD) and 2.0 mV (VSS) at the
median and by at most 3.6 mV, because the tiles' current now enters the mesh
over their pins.

Hot spots before the repair
---------------------------

From the hot-spot report of the top's tables on R20's layout, 10 um bins
within 90% of each rail's worst drop. ``make ir-maps`` writes this report to
``build/ir_flat/hotspots_top_norepair.txt`` for the layout of the day, so
that file no longer holds R20's figures:

.. list-table::
   :header-rows: 1

   * - Rail
     - Region (um)
     - Peak
     - Cells by power
     - Nearest bump of the rail
     - Straps of the rail across it
   * - VSS
     - x 360 to 390, y 60 to 90
     - 12.27 mV at the east edge (``input89``)
     - FIFO registers 32%, clock tree 24% (70 cells), timing repair buffers
       10%, return lane registers 8%, hold buffers 7%
     - (366.9, 118.8), 44.1 um
     - M7 2, M8 3, M9 2
   * - VSS
     - x 370 to 390, y 150 to 170
     - 11.96 mV at the east edge
     - FIFO registers 27%, clock tree 20% (23 cells), return lane registers
       13%, hold buffers 11%
     - (366.9, 118.8), 40.2 um
     - M7 1, M8 2, M9 1
   * - VDD
     - x 360 to 390, y 110 to 130
     - 9.66 mV
     - FIFO registers 38%, clock tree 26% (29 cells), timing repair buffers
       14%
     - (366.9, 168.8), 50.0 um
     - M7 2, M8 2, M9 2

All hot regions of the top's own cells lie in the east band, beyond the last
bump column (x = 366.9 um) and midway between two bumps of the rail, which
stand 100 um apart in that column. In the flat analysis the worst VDD cell
of the top is the east column buffer ``clock_column_east`` (10.52 mV), among
the east taps' gates and first buffers. Over the whole top, a clock cell
drops 0.75 mV more than the other cells within 6 um of it (median), and up
to 2.4 mV. The balance
delays are inserted at the head of each group, so before the repair 192 of
the 591 clock buffers had more than four others within 3 um (at most 17).
The clock trunk from the southwest corner and the strip's taps are not among
the hot regions. Inside the tiles the worst cells are the tile's own leaf
clock buffers, which the tile's flow owns.

Repair
------

The repair runs in the clock tree stage (``flow/hdu_top_hotspots.tcl``). It
finds the tiles and the east band from the database, adds M7 and M8 straps
in the gaps of the mesh there and pads the clustered clock buffers. From
``build/hdu_top/logs/6_cts.log``::

   hotspot: u_tile5 (94.9 4.1) to (179.8 89.1) um, 15 M7 and 16 M8 straps, 240 M6, 375 M7 and 136 M9 vias added
   hotspot: east_band (362.2 0.5) to (383.2 237.1) um, 3 M7 and 46 M8 straps, 132 M6, 208 M7 and 90 M9 vias added
   hotspot: 189 of 591 clock buffers have more than 4 others within 3.0 um, padded by 8 sites

The first detailed route of R21 ran into the router's 1,200 s limit while
the machine was loaded by other jobs and left 61,481 markers. The same
stage, run again with a longer limit, finished in 163 s with 0 markers and
the same layout as a trial run made before. A first trial with the added M8
straps as wide as the mesh's (1.6 um, 0.9 um apart) left 348 M8 spacing
markers, which set the 1.4 um width.

A further trial padded the clustered clock buffers by 20 sites in place of 8
(``HOTSPOT_CLOCK_PADDING=20``, build folder ``build/hdu_top_pad``, with its
own ``power``, ``ir`` and ``slack`` run). It loosened the clusters (at most
14 others within 3 um, 155 buffers with more than four) but left the top's
VDD peak at 8.03 mV on ``clock_column_east``, gave 8.84 mV on VSS against
8.66 mV, and cost 10 ps of insertion delay and 3.6 ps of skew. The padding
therefore stays at 8 sites.

Results
-------

.. list-table:: Static drop at the virus workload
   :header-rows: 1

   * - Figure
     - R20, no repair
     - R21, repair
     - Limit
   * - Top, VDD (sign-off ``ir``)
     - 10.35 mV, 1.48%
     - 8.03 mV, 1.15%
     - 2.0%
   * - Top, VSS (sign-off ``ir``)
     - 12.27 mV, 1.75%
     - 8.66 mV, 1.24%
     - 2.0%
   * - Worst placement at 1.25 times, flat (``own-ir-flat``)
     - u_tile3 VDD, 10.60 mV, 1.51%
     - u_tile3 VDD, 8.48 mV, 1.21%
     - 3%
   * - Worst placement at 1.25 times, sum (``own-ir``)
     - u_tile5 VSS, 18.32 mV, 2.62%
     - u_tile5 VSS, 12.79 mV, 1.83%
     - 3%
   * - Power at the virus workload
     - 142.67 mW
     - 141.29 mW
     -

.. list-table:: Placements on R21, flat analysis (mV at virus power unless scaled)
   :header-rows: 1

   * - Placement
     - Rail
     - Bumps of the rail over the tile
     - Nearest bump from the tile centre (um)
     - Drop at the tile's pins
     - Tile's own drop
     - Worst cell
     - At 1.25 times
   * - u_tile0
     - VDD / VSS
     - 2 / 2
     - +20.4, -22.3 / +20.4, +27.7
     - 4.18 / 4.54
     - 2.22 / 2.58
     - 6.22 / 6.35
     - 1.11% / 1.13%
   * - u_tile1
     - VDD / VSS
     - 2 / 2
     - -20.5, +27.7 / -20.5, -22.3
     - 4.44 / 4.20
     - 2.22 / 2.58
     - 6.47 / 6.06
     - 1.16% / 1.08%
   * - u_tile2
     - VDD / VSS
     - 2 / 2
     - -11.5, +27.7 / -11.5, -22.3
     - 4.68 / 4.45
     - 2.22 / 2.58
     - 6.70 / 6.42
     - 1.20% / 1.15%
   * - u_tile3
     - VDD / VSS
     - 1 / 1
     - -2.3, +27.7 / -2.3, -22.3
     - 5.11 / 4.65
     - 2.22 / 2.58
     - 6.79 / 6.68
     - 1.21% / 1.19%
   * - u_tile4
     - VDD / VSS
     - 2 / 2
     - +20.4, +22.2 / +20.4, -27.8
     - 4.13 / 4.56
     - 2.22 / 2.58
     - 6.17 / 6.39
     - 1.10% / 1.14%
   * - u_tile5
     - VDD / VSS
     - 2 / 2
     - -20.5, -27.8 / -20.5, +22.2
     - 4.42 / 4.19
     - 2.22 / 2.58
     - 6.44 / 6.05
     - 1.15% / 1.08%
   * - u_tile6
     - VDD / VSS
     - 2 / 2
     - -11.5, -27.8 / -11.5, +22.2
     - 4.60 / 4.43
     - 2.22 / 2.58
     - 6.62 / 6.40
     - 1.18% / 1.14%
   * - u_tile7
     - VDD / VSS
     - 1 / 1
     - -2.3, -27.8 / -2.3, +22.2
     - 5.04 / 4.64
     - 2.22 / 2.58
     - 6.75 / 6.67
     - 1.21% / 1.19%

The drop at a tile's pins is the largest difference between a tile cell's
flat drop and its drop in the tile's own analysis. The two columns do not
add up to the worst cell, because the worst pin and the worst cell lie in
different places. The two placements with one bump of each rail over them
(``u_tile3`` and ``u_tile7``, in the east column) are the worst on both
layouts.

.. list-table:: Timing and clocks (sign-off ``slack``; clocks from ``make own-clock-tree`` at SS)
   :header-rows: 1

   * - Figure
     - R20
     - R21
     - Limit
   * - Setup at SS, worst path apart from ``axil_aresetn``
     - +8.5 ps (``core_req_valid[0]`` to ``u_tile0``)
     - +4.7 ps (the same path)
     - 0
   * - Hold at FF and SS, worst apart from ``axil_aresetn``
     - +5.8 ps, +21.3 ps
     - +9.0 ps, +22.3 ps
     - 0
   * - ``axil_aresetn`` to the synchronizer, setup and hold at SS
     - -37.9 ps, -40.8 ps
     - -35.7 ps, -39.8 ps
     - 0
   * - Insertion delay, ``clk`` and ``clk_axi``
     - 506.2 ps, 495.6 ps
     - 507.8 ps, 493.5 ps
     - 595 ps, 714 ps
   * - Skew over the block, in a tile
     - 41.3 ps, 16.2 ps
     - 47.9 ps, 16.2 ps
     - 100 ps, 80 ps
   * - Clock-pin slew at TT, worst
     - 36.2 ps
     - 36.2 ps
     - 60 ps
   * - Router markers
     - 0
     - 0
     - 0

Maps
----

Each pair was drawn on one colour scale, red at the worse of the two. The
maps of ``doc/images`` have since been drawn again from the final layouts,
on the scales given in ``r42_ir_before.rst``. At R20 and R21 they were:

.. list-table::
   :header-rows: 1

   * - Map
     - R20
     - R21
   * - Top, VDD (red at 10.35 mV)
     - ``doc/images/hdu_top_ir_VDD_norepair.png``
     - ``doc/images/hdu_top_ir_VDD_repair.png``
   * - Top, VSS (red at 12.27 mV)
     - ``doc/images/hdu_top_ir_VSS_norepair.png``
     - ``doc/images/hdu_top_ir_VSS_repair.png``
   * - ``u_tile3`` in the flat analysis, VDD (red at 8.48 mV)
     - ``doc/images/hdu_top_ir_placement_VDD_norepair.png``
     - ``doc/images/hdu_top_ir_placement_VDD_repair.png``
   * - ``u_tile3`` in the flat analysis, VSS (red at 8.25 mV)
     - ``doc/images/hdu_top_ir_placement_VSS_norepair.png``
     - ``doc/images/hdu_top_ir_placement_VSS_repair.png``

Open and unchecked
------------------

The ``axil_aresetn`` crossing fails setup and hold on both layouts. It comes
with the current RTL's synchronizer, not with the repair. Setup on the core
port path into ``u_tile0`` lost 3.8 ps, and the block skew grew by 6.6 ps,
which follows the clock wires that now route round the added M7 straps and
the moved clock buffers. The padding moved the clusters apart only a little
(at most 17 others within 3 um before and after, 184 buffers with more than
four). The remaining VDD peak of the top is the east column buffer itself, a
single BUFx16f that the trunk places midway between two VDD bumps 100 um
apart, and neither padding nor the added straps reach it. Moving that buffer
towards a VDD bump was not tried. The tiles' own clock buffers are the hot spots inside the tiles and
are left to the tile's flow. Only ``power``, ``ir`` and ``slack`` of the
sign-off command were run on these layouts. The routing, DRC, LVS, clocks
and electrical checks were not, so the added straps are checked by the
router's own checker alone.
