Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (SS, 0.63 V, 100 C) unless marked,
in ps; hold is the worst of the slow and fast corners. The records beside
this file give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router markers
     - Die area (um2)
     - Record
   * - R1
     - tile, top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r01_first_synthesis.rst``
   * - R2
     - tile
     - global placement and scan stitch
     - +55.8
     - 0
     - not timed
     - \-
     - \-
     - 5,685
     - ``r03_first_placement.rst``
   * - R3
     - top
     - global placement and scan stitch
     - +83.6
     - 0
     - not timed
     - \-
     - \-
     - 75,430
     - ``r03_first_placement.rst``
   * - R4
     - tile
     - routed, whole sign-off
     - +35.2
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 7,224
     - ``r05_tile_first_signoff.rst``
   * - R5
     - top
     - routed (stopped at the router's time limit), whole sign-off
     - -64.4
     - -271
     - -84 (SS)
     - 0
     - 2,680
     - 91,186
     - ``r06_top_first_route.rst``
