IR maps before hot-spot repair
==============================

The maps are drawn by ``make ir-maps`` (``scripts/ir_map.py``) from the
sign-off command's static IR analysis at the power-virus workload
(``test=virus``: every core calling back to back, every accelerator port
ready and answering each cycle, clock gates held open). Each pixel block
shows the worst drop of the pins inside it; blue is no drop and red is the
worst drop of that map, so the colour scales of the maps differ.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Worst drop
     - Share of 0.7 V
     - Budget at virus power
     - Map
   * - tile, VDD
     - 2.21 mV
     - 0.32%
     - 0.4%
     - ``doc/images/hdu_tile_ir_VDD.png``
   * - tile, VSS
     - 2.33 mV
     - 0.33%
     - 0.4%
     - ``doc/images/hdu_tile_ir_VSS.png``

Source: the tile's whole sign-off run of record R4 (tile power 12.21 mW at
the virus workload). The top's maps, and the sum over the eight tile
placements against 3% at 1.25 times virus power, wait for a top layout
without router shorts, since the top's extraction and power analysis did
not run on the first routed top. No hot-spot repair has been made, so there
is no after-repair map yet.

Which cells sit under the tile's hot spots was not examined.
