Supply hot-spot repair of the tile
==================================

At the last whole sign-off of the tile (R8) the power-virus load of
12.77 mW dropped 2.22 mV (0.32%) on VDD and 2.58 mV (0.37%) on VSS, against
the tile's share of 0.4%. This record finds where that drop comes from and
repairs it in the clock tree stage of the flow.

Cause
-----

``make ir-hotspots-tile RUN=...`` (``scripts/ir_hotspots_tile.py``) bins the drop of
each instance pin into 2.7 um windows and counts the cells under the worst
windows by class, with their power from the power check's table. On the R8
layout the eight worst windows of each rail were:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst windows (um)
     - Drop
     - Clock buffers and gates
     - Share of the windows' power
     - Nearest M5 strap, M6 pin
   * - VDD
     - x 64.8 to 70.2, y 29.7 to 32.4
     - 2.22 mV
     - 17
     - clock buffers 82%, clock gates 5%, registers 9%, hold pad 0.3%
     - 1.6 to 2.4 um, 2.1 um
   * - VDD
     - x 18.9 to 24.3, y 29.7 to 40.5
     - 1.96 to 2.02 mV
     - 16
     -
     - 0.9 to 1.9 um, 1.2 to 1.7 um
   * - VSS
     - x 64.8 to 70.2, y 29.7 to 32.4
     - 2.58 mV
     - 19
     - clock buffers 74%, clock gates 5%, port buffers 9%, registers 8%,
       hold pad 1.0%
     - 1.4 to 1.9 um, 2.7 um
   * - VSS
     - north edge, x 72.9 to 81.0, y above 83.7
     - 1.87 to 1.97 mV
     - 0
     -
     - 1.7 to 2.1 um, 2.2 um

The worst spot lies under the 16 result-register clock gates of the call
table (``u_call_table.g_slot[*].u_result_gate``). The tree builder gives
each gated branch a BUFx12 root beside its gate, so eleven roots and eight
gates were stacked in about 5 x 3 um, midway between M5 straps and about
2 um from the nearest M6 pin. The report lines::

   67.5- 70.2,  29.7- 32.4  2.579    73.8     8    0    0    2    16  x  65.64 (1.91)  ...  clkbuf_0__05825_ BUFx12_ASAP7_75t_SL
   64.8- 67.5,  29.7- 32.4  2.415    67.2    11    0    0    3    16  x  65.64 (1.43)  ...  u_call_table.g_slot[8].u_result_gate.u_cell ICGx1_ASAP7_75t_R

Cells draw their current along the M1 and M2 rails, which reach the grid
only at the M2 to M5 via stacks under each M5 strap, every 5.4 um. A cell
midway between two straps sees the most rail resistance, and a stack of
BUFx12 cells at about 28 uA each on the same rails adds up there. The
north edge is the other weak band: the last M6 pin pair lies 2.1 um (VDD)
and 2.5 um (VSS) below the core edge, so the strip-facing port buffers
there are fed only through the ends of the M5 straps.

Repair
------

The flow repairs the hot spots in the clock tree stage (``flow/hotspots.tcl``,
sourced by ``flow/cts.tcl`` when ``HOTSPOT_REPAIR=1``, the default of the
tile). Nothing in it names a place; each step finds its cells by query.

#. The virus activity is set: every clock gate open, the port and hold
   buffer chains behind the data ports at 0.5, every other pin off the clock
   nets at 0.1.
#. The drop of each rail is estimated with the flow's own power grid
   analysis, fed along the M6 pins, and binned into mesh cells (the space
   between neighbouring M5 and M6 strap pairs). A mesh cell is hot when
   either rail reaches 0.2% of the supply (1.4 mV), half of the tile's
   share.
#. After the tree is built, every clock buffer in a hot mesh cell moves up
   to 3 um toward the centre of its loads, and the clock buffers and gates
   there are padded by 8 sites on each side for legalization. This runs
   before the timing repair, so the repair sees the moved tree.
#. After legalization the estimate is repeated, and each mesh cell that is
   still hot gets a VDD and VSS strap pair on M5 and on M6 across its
   middle. The new straps copy the width, the M2 to M5 via stacks and the
   fill of the nearest strap of their own net, and join the neighbouring
   straps with the grid's M5 to M6 via. The new M6 straps are not pins.

``make hdu_tile-route HOTSPOT_REPAIR=0`` rebuilds the layout of R8 exactly
(the DEF of the clock tree stage and the final DEF match the R8 database
line for line).

In the repaired run the flow's log reads::

   6_cts_spread: VSS estimated worst drop 3.49 mV, 55 mesh cells at 1.40 mV or more
   6_cts: 257 clock cells in hot mesh cells padded by 8 sites, 202 buffers moved 1.6 um on average toward their loads
   6_cts_straps: VSS estimated worst drop 3.03 mV, 51 mesh cells at 1.40 mV or more
   6_cts: 116 M5 and 104 M6 strap pieces added, 3210 stack vias onto the rails
   6_cts_repaired: VSS estimated worst drop 1.70 mV, 2 mesh cells at 1.40 mV or more

58 of the 289 mesh cells got an M5 pair, and 52 of them an M6 pair as well
(the bottom row is too narrow for one). The estimate reads about 10% high
against sign-off on the layout of R8 (2.60 and 2.79 mV against 2.22 and
2.58 mV), and before legalization it reads the stacked cells higher still.

Results
-------

Sign-off figures come from ``signoff run signoff/hdu_tile.toml --only
power,ir`` (before: the layout of R8, which gave R8's figures again; after:
the repaired layout) and ``--only slack,clocks,electrical,routing,grid`` on
the repaired layout, and ``--only drc,lvs``. Together these runs on the
repaired layout are R15. All of their checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R8)
     - After (R15)
   * - Static drop at the virus load, VDD
     - 2.22 mV, 0.32%
     - 1.32 mV, 0.19%
   * - Static drop at the virus load, VSS
     - 2.58 mV, 0.37%
     - 1.40 mV, 0.20%
   * - Power at the virus load
     - 12.77 mW
     - 12.76 mW
   * - Setup slack, SS / FF
     - +28.9 / +135.9 ps
     - +37.8 / +140.7 ps
   * - Hold slack, SS / FF
     - +32.4 / +6.3 ps
     - +31.5 / +8.8 ps
   * - Insertion delay (SS), skew, clock-pin slew
     - 197.8 ps, 15.2 ps, 36.4 ps
     - 197.5 ps, 17.5 ps, 34.9 ps
   * - Placed cells (without taps and fill), hold buffers
     - 36,473, 5,828
     - 36,802, 6,263
   * - Router markers
     - 0
     - 0

The maps below are each pair on one colour scale, red at the worst drop of
the pair (2.22 mV for VDD and 2.58 mV for VSS). They are drawn by ``make
ir-maps`` from the whole tile run R25, whose layout is R15's, and from a run
of the layout built with ``HOTSPOT_REPAIR=0``, which is R8's.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before (R8)
     - After (R15)
   * - VDD
     - .. image:: ../doc/images/hdu_tile_ir_VDD_norepair.png
     - .. image:: ../doc/images/hdu_tile_ir_VDD_repair.png
   * - VSS
     - .. image:: ../doc/images/hdu_tile_ir_VSS_norepair.png
     - .. image:: ../doc/images/hdu_tile_ir_VSS_repair.png

After the repair the worst windows still lie under clock buffers (85% of
their power on VDD), now at 1.2 to 1.3 mV. On VSS the north-edge band of
port buffers comes third at 1.27 mV.

Three settings were signed off on the way, at ``power`` and ``ir`` only:

.. list-table::
   :header-rows: 1

   * - Setting
     - VDD
     - VSS
     - Hold buffers
   * - Straps where the estimate reached 60% of its worst, clock cells
       padded by 8 sites, estimate fed along all M6 straps at a global
       activity of 0.1
     - 1.64 mV
     - 1.89 mV
     - 5,893
   * - The same with clock buffers moved up to 3 um toward their loads
     - 1.74 mV
     - 2.27 mV
     - 6,017
   * - Final: threshold at 1.4 mV, port chains at 0.5, estimate fed along
       the M6 pins
     - 1.32 mV
     - 1.40 mV
     - 6,263

In the first two the north edge became the worst spot. A global activity
overrides the rates set on pins, so the estimate gave the port buffers
about a sixth of their virus power and never marked that band. Why the
second came out worse than the first on VSS was not examined.

Hold pad
--------

The SDC pads hold by 60 ps at the tile's registered pins. The pad is the
chain of hold buffers behind those ports (``HOLD_PAD_PORTS`` in the
``Makefile``). It costs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R8)
     - After (R15)
   * - Pad cells (of all hold buffers)
     - 5,292 (5,828)
     - 5,753 (6,263)
   * - Pad power at the virus load
     - 0.73 mW, 5.7%
     - 0.77 mW, 6.0%
   * - Pad share of the power of the eight worst windows, VDD / VSS
     - 0.3% / 1.0%
     - 0.8% / 3.6%

The pad holds 15% of the placed cells but hardly any of the hot-spot power,
so it was left as it is, and the SDC is unchanged. Even without the pad the
worst VSS windows would lose only 3.6% of their power. The moved clock
buffers shift the clock arrival at some port registers, and the pad and the
other hold buffers grew by 435 cells (about 0.04 mW). A repair with padding alone (no moves, not
signed off) grew them by 103 cells, but its flow estimate was 0.1 to 0.2 mV
worse.

Timing across the hierarchy
---------------------------

The project's flat timing (``make own-flat-timing``) on the repaired tile
and the top of R9 gives the same hold as with the R8 tile: +6.2 ps at FF
and +22.0 ps at SS in func mode (R8 tile: +6.3 and +22.0 ps). Setup at SS is
+26.0 ps (R8 tile: +18.8 ps). The shift-mode hold at FF (-2.4 ps, from
``axil_*`` ports into the register file) and the 44 drivers without
parasitics are the top's open items and do not involve the tile. The
project's clock tree check (``make own-clock-tree``) on the same pair
passes at SS, TT and FF. At SS the block's skew is 65.1 ps (R8 tile:
63.8 ps) against 100 ps, the skew inside a tile is 18.9 ps (16.2 ps)
against 80 ps, and the latest register is clocked at 529.0 ps (527.7 ps)
against 595 ps.

What was not run
----------------

* The DRC deck ran on two draws of 36 of the die's 81 windows (the default
  and ``--seed 2``) and passed, with LVS; the other windows were not
  checked. The unjudged markers of the rules that stock blocks break grew
  with the new via stacks (V4.M5.AUX.2 from 4,360 to 5,318, V2.M3.AUX.2
  from 2,180 to 2,659, V5.M6.AUX.2 from 454 to 814, first draw against
  R8), as the grid's own stacks already break those rules.
* The top has not been rebuilt against the new tile views. The tile's LEF
  is unchanged (its M6 is obstructed over the whole tile already), and the
  timing views differ only by the new layout's delays.
* The flat timing used the top of R9, which was built from the previous
  RTL.
* Only the final setting was timed at sign-off. The threshold (0.2%), the
  move (3 um) and the padding (8 sites) were chosen from the flow's
  estimate and the three IR runs above, not swept.
