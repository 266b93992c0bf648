Scan enable tree of the top
===========================

Run R9 failed the electrical check on 92 ``scan_en`` pins in the strip, at
333 ps of slew at SS against the kit's 320 ps. They hung on one net of 91
loads behind a BUFx5 (``load_slew8138``), which fed ``load_slew8149`` and the
``column_data`` registers of ``g_column[7]``::

   fail slew/func/SS: 92 pins over; worst load_slew8149/A 0.3332 ns (at most 0.32),
        g_column[7].u_column.column_data[335]$_DFF_P_/SE 0.3332 ns (at most 0.32)

Cause
-----

The tree was whatever repair made of it in the scan stitch, and repair never
saw its slew. Both modes hold ``scan_en`` by case analysis, and on a held net
the timer used in the flow reports the slew of an ideal edge and estimates no
wire. On the R9 database the same pin read 30.1 ps with the case analysis in
place and 338.1 ps without it. Nothing kept later repair from resizing the
tree's buffers either.

Fix
---

The top now builds the tree in its own stage, ``5_scan_enable``, between
the scan stitch and the clock tree (see the *Masbate-HDU specification*,
section Scan). The stage removes the 658 buffers that the scan stitch left
on ``scan_en``, builds a trunk, branch, segment and tile buffers by
location, sizes them with the case analysis removed, and marks the tree's
nets and buffers ``dont_touch``. The floorplan check now follows the whole
tree from the port (cases ``floorplan_scan_en_open.toml`` and
``floorplan_scan_en_fanout.toml``).

The stage's report on run R10::

   5_scan_enable: 9015 pins behind 658 buffers
   5_scan_enable: strip 89.13 to 148.54 um, 8 tile buffers, 513 segment buffers in 257 segments
   5_scan_enable: 8 trunk buffers 48 um apart from (0.03 113.30), 594 buffers in all
   5_scan_enable: 14 buffers legalized more than 5 um away, farthest scan_en_branch_0_0_0_0_0 by 32.1 um
   5_scan_enable: sizes BUFx4_ASAP7_75t_R 589, BUFx6f_ASAP7_75t_R 5
   5_scan_enable: worst slew 119.3 ps on scan_en_leaf_42, 0 nets over 120 ps, widest net 24 loads

A first version gave each trunk section one level of branches sorted by y.
In the east band that left one net across the whole height, which stayed at
158 ps even from a BUFx16f, so the branches are now halved by location down
to 60 um.

Results
-------

R10 is the top on the current RTL through the flow to GDS, checked with the
sign-off command's ``electrical`` and ``slack`` checks only. For comparison
the same RTL was also taken from the scan stitch to GDS and through the same
two checks with the flow as it stood before the tree stage.
The slew figures on ``scan_en`` after routing were read with the case
analysis removed, from the flow's extraction and from the sign-off command's
SS parasitics. The tree was compared by name, cell and connection between
the stage's DEF and the final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (previous RTL)
     - Current RTL, no tree stage
     - R10
   * - ``scan_en`` pins over 320 ps at SS, sign-off
     - 92
     - 41
     - 0
   * - Worst ``scan_en`` slew at SS, sign-off
     - 333.2 ps
     - 341.4 ps
     - 142.6 ps (``scan_en_leaf_55/A``)
   * - Worst ``scan_en`` slew at SS, flow's extraction
     - 30.1 ps as the flow timed it, 338.1 ps without the case analysis
     -
     - 150.0 ps
   * - Worst slew of the whole design at SS, sign-off
     - 333.2 ps
     - 341.4 ps
     - 216.3 ps (``load_slew9369/A``, not on ``scan_en``)
   * - Buffers on ``scan_en``
     -
     - 658 at the scan stitch
     - 594: 1 at the pin, 8 trunk, 64 branch, 513 segment, 8 tile
   * - Levels, widest net
     - 91 loads on the failing net
     - 22 and 74 loads at the scan stitch
     - 15, 24 loads
   * - Tree changed after its stage
     -
     -
     - no cell resized, added or removed, no connection changed; 19
       buffers moved by 1 to 1.9 um in later legalizing
   * - Setup at SS, sign-off, without the synchronizer input
     -
     - +8.5 ps
     - +4.9 ps
   * - Hold at SS and FF, sign-off, without the synchronizer input
     -
     - +21.3 ps, +5.8 ps
     - +22.9 ps, +8.2 ps
   * - Router markers after fill
     - 0
     - 0
     - 0
   * - Gcells over the adjusted capacity at global route
     - 1,212
     - 947
     - 862
   * - Run time of the tree stage, clock tree, global route, route, GDS
     - none, 87, 81, 324, 59 s
     - none, 146, 65, 262, 67 s
     - 2, 95, 60, 159, 63 s

Both runs on the current RTL fail the slack check on one endpoint, the path
from ``axil_aresetn`` into ``u_reset_control.u_axil_reset_synchronizer.first_stage``:
-39.9 ps of setup at SS and -43.2 ps of hold at SS (TT -39.0 ps, FF -36.5 ps)
on R10, and -37.9 ps and -40.8 ps without the tree stage. The miss comes
with the current RTL and its constraints and not with the tree. R9, on the
previous RTL, had no such register. In shift mode both runs meet setup and
hold at every corner. With the tree the worst setup into ``u_tile0`` is
3.6 ps smaller and the worst hold at FF 2.4 ps larger.

The run times are from a machine that other runs were sharing. The layout
stages of R10 ran on 4 threads where make was given ``THREADS=3``, because
the flow sets its thread count from ``NUM_CORES``, which ``flow/flow.mk``
fixes at 4. Run again from the floorplan with ``NUM_CORES=3`` and the flow
as finally committed, the top gave a final DEF identical to R10's (route
218 s, GDS 77 s). The sign-off run of R10 took 282 s, the one without the
tree stage 2,848 s on a fully loaded machine.

The electrical check of R10 failed only on the ``signoff/pending`` row for
the ``scan_en`` slew, which was then removed.

Not run: the other sign-off checks (the constraint audit, DRC, LVS,
equivalence, the flat and own checks among them), equivalence of the new
netlist, and the tile, whose views and GDS were used as they stood. Every
change to ``flow/flow.mk`` makes the tile's stages stale too, so the top was
run with the tile's views and GDS and the top's netlist held as they were.
