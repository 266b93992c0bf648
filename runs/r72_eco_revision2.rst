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
     - Whole sign-off run of ``hdu_top_eco`` with ``--record``
     - see below
   * - R80
     - ``make own-checks`` on R76's layout, netlist and parasitics
     - PASS, every check
