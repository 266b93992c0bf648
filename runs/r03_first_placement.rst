First placement of both levels
==============================

Run on the first RTL (one assembled call per core, 21,055 tile cells),
through scan swap, global placement, scan stitch and repair, with
placement parasitics at the slow corner and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Size
     - WNS after global placement
     - WNS after repair
     - TNS after repair
   * - tile
     - 75.2 x 75.6 um die, 60.0% utilization
     - -414.5 ps
     - +55.8 ps
     - 0
   * - top
     - 344.9 x 218.7 um, strip 59.4 um
     - -1,309.9 ps
     - +83.6 ps
     - 0

The allocation loop was read at the top: ``u_tile0/alloc_request`` leaves
the tile at 95 ps and ``u_tile3/alloc_grant`` arrives at 806 ps, inside the
820 ps budget, with +109 ps of slack. The request lanes had +97 ps. The
top's repair added about 20,000 buffers, most of them on the 300 um lanes.

Decision. Timing at placement met the 5% target with room, so no RTL change
was made for timing. The tile later grew with the second assembled-call
register (runs record on throughput); the floorplan is derived from the
netlist, so the tile became about 85 um square.
