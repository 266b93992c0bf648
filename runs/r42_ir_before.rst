R42 to R44: IR before the hot-spot repair, with the unrepaired tile
====================================================================

R42 and R43 are the ``power`` and ``ir`` checks of the sign-off command on
the layouts built without the hot-spot repair (``HOTSPOT_REPAIR=0`` for the
tile, ``TOP_HOTSPOT_REPAIR=0`` for the top), made by ``make ir-maps`` in the
clean build at commit ``83ba32d`` after R31 and R32. Both passed. Their
layouts are those of release 1.0 without the repair steps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Virus power
     - Worst drop VDD / VSS
   * - R42
     - tile, without its repair
     - 12.787 mW
     - 2.22 / 2.58 mV (0.32% / 0.37%)
   * - R43
     - top, without its repair
     - 142.61 mW
     - 10.39 / 12.35 mV (1.48% / 1.76%)

Cause
-----

Until now the flat analysis of the layout without the repair put the
repaired tile (R31) under the unrepaired top, so its worst placement, u_tile3
VDD at 9.37 mV (1.34%) at 1.25 times, was not a figure from before the repair
of both levels. The top's layout without its repair is still built and
judged with the repaired tile's views and power. The two tiles' virus power
differs by 0.004 mW, so this leaves the top's own figures as they are.

Fix
---

``make ir-flat`` now gives each layout its own tile's run: R31 under the
repaired top, R42 under the unrepaired one. R44 is ``make ir-draw`` with
that change, on the clean build at ``83ba32d`` (R31, R32, R42, R43). It
wrote the placement maps of ``doc/images`` again and left every other map
byte for byte as it was::

   PASS ir placements: worst u_tile3 VDD 7.51 mV (1.07%), limit 3.0%
   PASS ir placements: worst u_tile3 VDD 10.55 mV (1.51%), limit 3.0%

The worst drop of the flat analysis before the repair, 10.46 mV (1.49%) at
virus power, lies in the east band at x 360 to 390 um, y 110 to 130 um, under
a leaf clock buffer, with FIFO registers drawing 41% of the region's power.

Eight placements
----------------

Drops at the tile's supply pins (top) and inside the tile (tile) are at
virus power, in mV. The last two columns are at 1.25 times the virus power,
as a share of 0.7 V: the sum of the two drops, and the worst drop of the
flat analysis in the placement. The sum is the larger, because the tile's
worst cell does not lie under its worst pin. Each cell gives before / after
the repair (R44 / R41).

.. list-table::
   :header-rows: 1

   * - Placement
     - Rail
     - Top
     - Tile
     - Sum at 1.25 times
     - Flat at 1.25 times
   * - u_tile0
     - VDD
     - 5.75 / 3.94
     - 2.22 / 1.32
     - 1.42% / 0.94%
     - 1.36% / 0.91%
   * - u_tile0
     - VSS
     - 6.42 / 4.46
     - 2.58 / 1.40
     - 1.61% / 1.05%
     - 1.47% / 0.97%
   * - u_tile1
     - VDD
     - 5.98 / 4.26
     - 2.22 / 1.32
     - 1.46% / 1.00%
     - 1.43% / 0.91%
   * - u_tile1
     - VSS
     - 6.01 / 3.93
     - 2.58 / 1.40
     - 1.53% / 0.95%
     - 1.39% / 0.86%
   * - u_tile2
     - VDD
     - 6.03 / 4.61
     - 2.22 / 1.32
     - 1.47% / 1.06%
     - 1.43% / 0.97%
   * - u_tile2
     - VSS
     - 6.36 / 4.26
     - 2.58 / 1.40
     - 1.60% / 1.01%
     - 1.47% / 0.92%
   * - u_tile3
     - VDD
     - 6.56 / 4.96
     - 2.22 / 1.32
     - 1.57% / 1.12%
     - 1.51% / 1.07%
   * - u_tile3
     - VSS
     - 6.23 / 4.37
     - 2.58 / 1.40
     - 1.57% / 1.03%
     - 1.48% / 0.95%
   * - u_tile4
     - VDD
     - 5.63 / 3.84
     - 2.22 / 1.32
     - 1.40% / 0.92%
     - 1.36% / 0.89%
   * - u_tile4
     - VSS
     - 6.44 / 4.48
     - 2.58 / 1.40
     - 1.61% / 1.05%
     - 1.47% / 0.97%
   * - u_tile5
     - VDD
     - 5.93 / 4.15
     - 2.22 / 1.32
     - 1.46% / 0.98%
     - 1.42% / 0.90%
   * - u_tile5
     - VSS
     - 5.89 / 3.91
     - 2.58 / 1.40
     - 1.51% / 0.95%
     - 1.37% / 0.87%
   * - u_tile6
     - VDD
     - 5.98 / 4.39
     - 2.22 / 1.32
     - 1.46% / 1.02%
     - 1.42% / 0.95%
   * - u_tile6
     - VSS
     - 6.21 / 4.24
     - 2.58 / 1.40
     - 1.57% / 1.01%
     - 1.45% / 0.92%
   * - u_tile7
     - VDD
     - 6.40 / 4.83
     - 2.22 / 1.32
     - 1.54% / 1.10%
     - 1.48% / 1.06%
   * - u_tile7
     - VSS
     - 6.12 / 4.36
     - 2.58 / 1.40
     - 1.55% / 1.03%
     - 1.46% / 0.95%

The sums were worked out from the first two columns of each log
(``build/ir_flat/norepair.log`` and ``repair.log``). The bump offsets over
each tile are those of ``r22_closure.rst``, since the repair moves no bump.

Maps
----

Each pair of ``doc/images`` is drawn on one colour scale, red at the worse
of the two (``scripts/ir_map.py`` lines of R44):

.. list-table::
   :header-rows: 1

   * - Maps (before and after)
     - Red at
   * - ``hdu_tile_ir_VDD_*``
     - 2.22 mV
   * - ``hdu_tile_ir_VSS_*``
     - 2.58 mV
   * - ``hdu_top_ir_VDD_*``
     - 10.39 mV
   * - ``hdu_top_ir_VSS_*``
     - 12.35 mV
   * - ``hdu_top_ir_placement_VDD_*`` (u_tile3 in the flat analysis)
     - 8.44 mV
   * - ``hdu_top_ir_placement_VSS_*`` (u_tile3 in the flat analysis)
     - 8.26 mV

Not run
-------

R44 ran no sign-off check. The layouts without the repair were not judged
for timing, routing or DRC, since they are kept only for the maps.
