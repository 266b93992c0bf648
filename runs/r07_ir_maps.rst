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
     - 2.22 mV
     - 0.32%
     - 0.4%
     - ``doc/images/hdu_tile_ir_VDD.png``
   * - tile, VSS
     - 2.58 mV
     - 0.37%
     - 0.4%
     - ``doc/images/hdu_tile_ir_VSS.png``
   * - top, VDD
     - 10.35 mV
     - 1.48%
     - 2.0%
     - ``doc/images/hdu_top_ir_VDD.png``
   * - top, VSS
     - 12.78 mV
     - 1.83%
     - 2.0%
     - ``doc/images/hdu_top_ir_VSS.png``

Sources: the tile's whole sign-off run R8 (12.77 mW at the virus workload)
and the top's ``power`` and ``ir`` run on the layout of R9 (143.3 mW, the
tiles counted at their own run's power). The sum over the eight tile
placements is in the record of the top's sign-off: the worst is u_tile5 on
VSS at 2.62% at 1.25 times virus power, against 3%. The hot spots of these
tile maps, the cells under them and their repair are given in the record
*Supply hot-spot repair of the tile*, with maps before and after the repair
on one scale per rail.

These single maps were later replaced by the pairs before and after the
hot-spot repair (records ``r15_tile_ir_repair.rst``, ``r20_top_ir_repair.rst``
and ``r22_closure.rst``), so the files named above are no longer kept.
