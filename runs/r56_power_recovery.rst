R56 to R71: power and area recovery, release 1.1
================================================

Release 1.0.3 padded hold at every registered pin of the tile by 60 ps, and
the top grew from 29,871 synthesized cells to 53,842 placed. These runs break
both down, find which of that buffering the paths need, and rebuild both
levels with the rest taken out. The RTL stays frozen at ``16e4c14`` and the
testbench is that of release 1.0.3.

Breakdown of release 1.0.3
--------------------------

``make cell-breakdown`` on the whole sign-off runs of the release layouts
(R53 and R54 of ``d9b174d``, whose layouts are byte for byte those of R49 and
R50). Power is the virus power of each run, and the top's total counts each
tile with its own run's 12.78 mW. Cells and area are the placed standard
cells, without taps and fill, as ``placed_cells`` counts them.

.. list-table:: Release 1.0.3 by cell class
   :header-rows: 1

   * - Class
     - Tile cells
     - Tile area (um2)
     - Tile power (mW)
     - Top cells
     - Top area (um2)
     - Top power (mW)
   * - Registers
     - 5,811
     - 2,120.4
     - 5.971
     - 8,983
     - 3,378.2
     - 12.633
   * - Logic
     - 20,600
     - 2,083.2
     - 0.844
     - 20,996
     - 2,232.1
     - 3.099
   * - Clock tree
     - 368
     - 65.0
     - 4.071
     - 548
     - 105.1
     - 5.740
   * - Clock gates
     - 61
     - 16.0
     - 0.090
     - 24
     - 6.3
     - 0.038
   * - Timing-repair buffers
     - 2,239
     - 174.7
     - 0.508
     - 11,658
     - 1,823.8
     - 16.225
   * - Port buffers
     - 1,459
     - 112.5
     - 0.491
     - 7,983
     - 589.9
     - 1.252
   * - Hold buffers
     - 6,263
     - 523.1
     - 0.806
     - 3,067
     - 253.8
     - 0.606
   * - Scan (``scan_en`` tree)
     - 1
     - 0.1
     - 0.000
     - 583
     - 59.6
     - 0.000
   * - All placed cells
     - 36,802
     - 5,094.9
     - 12.783
     - 53,842
     - 8,448.8
     - 39.593 (141.854 with the tiles)
   * - Taps and fill (not placed cells)
     - 27,691
     - 1,947.0
     - 0
     - 103,605
     - 19,557.2
     - 0

The tile's hold buffers sit on the ports' chains as follows: core inputs
3,198 (0.310 mW), core outputs 344, strip inputs 1,700 (``return_*`` 1,274,
``config_*`` 261, ``table_*`` 158, ``rst_n`` 7), strip outputs 591
(``issue_*`` 545), ``alloc_*`` 7, ``scan_in*`` 9, and 414 inside the tile.
The top's hold buffers sit on the scan paths (1,242, almost all on the links
into the flops' scan inputs), on the block's ports (1,525, of which 1,462 on
``acc_*``) and in the strip (300). None sit at the tiles' pins.

Of the top's 19,641 repair and port buffers (17.5 mW), the request path takes
9,926 cells and 13.7 mW: 8,534 repeaters (13.0 mW) from the column registers
along the strip to the output FIFOs, which carry the 344-bit request of each
port to the east edge, and the 1,035 buffers of the ``acc_req_*`` ports
(0.66 mW). The return lanes take 1,939 cells (3.2 mW), each of 233 nets
broadcast to eight tiles, and the core ports one buffer a bit (6,528 cells,
0.51 mW). These lanes need their repeaters: before any repair the placed top
had 3,625 nets over the slew limit and 645 over the capacitance limit.

Flat hold at the tile pins without the pad (R56)
------------------------------------------------

``scripts/pad_need.tcl`` (``make pad-need``) times, in flat timing of the
release layouts with the sign-off command's parasitics, the worst hold path
through every signal pin of the eight tiles (11,680 pins), and takes off the
delay of the tile's hold buffers on that path. Each cell gives the worst
slack of the group with the pad and, after the slash, without it, in ps. The
slacks already carry the 8 ps of hold uncertainty. Shift mode gives within
0.3 ps of the same figures, since its hold budgets also count from the mean
arrival.

.. list-table:: Flat hold at the tile pins, release 1.0.3 (R56)
   :header-rows: 1

   * - Port group
     - FF
     - SS
   * - Core inputs
     - +46.1 / -31.4
     - +93.9 / -5.9
   * - Core outputs
     - +74.7 / +33.6
     - +193.7 / +109.8
   * - ``rst_n``
     - +210.1 / +97.8
     - +408.6 / +202.4
   * - ``return_*``
     - +139.1 / +39.8
     - +274.0 / +88.0
   * - ``config_*``
     - +126.3 / +30.2
     - +299.7 / +96.0
   * - ``table_*``
     - +128.7 / +28.4
     - +296.2 / +76.5
   * - ``issue_*``
     - +48.5 / +11.8
     - +143.8 / +60.9
   * - ``event_*``, ``held_slots*``
     - +117.5 / +67.6
     - +268.2 / +169.2

Only the core inputs need a pad. Four paths read to the clock lines at FF:

* ``u_tile4/issue_tag[4]`` to ``g_column[4]``'s register (+70.3 ps with
  58.5 ps of pad). Launch and capture clocks part at ``clock_column_0``,
  150.8 ps (early) and 172.2 ps (late) from the pin, and the 21.4 ps between
  the two are credited as common-path pessimism. Beyond it the launch clock
  runs 134.8 ps through the tile's buffer and tree, the capture clock 168.3 ps
  through the gates' tap, three balance buffers and the gate's tree. The
  derates cost 5/95 and 5/105 of these, 15.1 ps in all, and the uncertainty
  8 ps.
* ``g_return[1]``'s lane register to ``u_tile7/return_tag[12]`` (+139.1 ps
  with 99.3 ps of pad). The clocks part at ``clock_half_1`` (CRPR 19.7 ps);
  the launch runs 163.9 ps on through six balance buffers and the east tap,
  the capture 177.6 ps through the column buffer and the tile; the derates
  cost 17.1 ps. Between the east band and the tile the lane has 160 ps of
  wire and repeaters.
* ``u_register_file``'s weight register to ``u_tile3/config_weights[11]``
  (+127.9 ps with 97.7 ps of pad): the clocks part at ``clock_column_3``
  (CRPR 23.6 ps).
* ``core_req_data[3863]`` to ``u_tile7``'s call register (+63.9 ps with
  95.3 ps of pad). The input budget counts from the early clock at the
  register nearest the mean arrival, ``u_tile2``'s result register at
  288.4 ps; the capture clock reaches ``u_tile7``'s register at 343.3 ps late.
  The two share only the trunk, and a port's budget gets no common-path
  credit, so the derates over the whole tree (about 31 ps) and the spread
  between the two tiles count in full.

So the 50 to 85 ps that the tile's SDC put down to the top's tree hold only for
the core ports. The paths between top registers and tile registers get
15 to 33 ps of common-path credit, and their lanes' wires and repeaters give
the rest.

Changes
-------

Each change was judged on the routed layouts of both levels, built with the
flow as committed at the time (four threads), and the flow's own slow- and
fast-corner reports; the deciding runs went through the sign-off command.

* The tile's hold pad by port group (``6f1bf9e``). The SDC pads each group by
  the figure that ``make pad-sizes`` writes: 22 ps on the core inputs, from
  the flat timing of R57 and R58, and nothing elsewhere, in place of 60 ps on
  every registered pin. The core outputs, ``rst_n``, the lanes, the
  configuration and the events keep only what the tile's own hold asks for
  at a 0 ps budget.
* The kit's hold cells (``0773d1f``). The flow bars the kit's fractional-drive
  cells, and with them HB1xp67 to HB4xp67, since as logic or repeaters they
  are slow and their edges soft. For hold that is what is wanted: at FF with
  a 1.5 fF load an HB4xp67 (RVT) gives 47.6 ps for 0.18 fJ a transition of
  internal energy, a BUFx2 16.3 ps for 0.32 fJ, so an HB4xp67 gives 2.9 times
  the delay per cell and 5 times the delay per unit of energy. The bar still
  holds everywhere else, so the hold repair before routing lifts it for its
  own call and sets it again. The top's shift-mode hold repair keeps
  buffers: given the hold cells it resized the buffer of
  ``core_req_valid[25]`` into an HB2xp67 and left mission-mode setup at
  +2.1 ps on that port (``e8ea651``).
* The tile's logic kept in setup repair (``cdba537``). Setup repair rebuilt
  logic cones that the tile does not need rebuilt, and those cells (152 in
  release 1.0.3, 358 in R57) would have eaten the recovered count.
* The routed repair's crosstalk cures left out (``8ab2946``). At the top's
  route stage the repair buffered 3,138 nets over and into the tiles for edges
  that no Liberty or SDC limit asks for, kept the round and lost 12 ps of
  setup (R61). In release 1.0.3 its round had been undone.
* No padding of top hold ends that meet the margin (``4592a4c``,
  ``d24526d``). The top's hold repair at global route met 5 ends that missed
  by up to 5.9 ps with 1,985 hold buffers, lifting every end well past the
  5 ps margin.

Two changes were tried and taken back:

* The column registers' clock gates on their tile's clock buffer
  (``6c59b40``, reverted by ``03eb9f6``). It gained 4 ps of common-path
  credit on the issue paths (21.4 to 25.1 ps), which need no pad. But the
  gates' taps loaded the tile buffers unequally, the balance delayed the
  tiles of columns 1 and 2 by a buffer each, and in the flat timing of that
  layout the tiles' clock pins spread over 38 ps against the specification's
  20 ps, block skew rose to 70.3 ps and flat setup fell to +8.0 ps on the core
  ports. The tree keeps its release parting point, the column buffer.
* The top without setup repair at placement (R59). The placed netlist's
  allocation loop then reaches the clock tree stage 441 ps short. The
  routed top had 2,883 fewer setup repair buffers but 1,955 more slew
  repeaters and 1,068 more hold buffers.
* Hold repair that keeps nothing in hand at the tile as well (R63). Its
  routed hold at FF came to +0.2 ps in the flow's report, too little for the
  4 to 6 ps by which flat timing reads hold inside a tile worse, so the tile
  keeps the default.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R56
     - ``make pad-need`` on the release layouts (R53, R54)
     - the table above
   * - R57
     - tile with the pad by port group (20 ps on the core inputs) and the
       hold cells; sign-off ``slack``, ``electrical``, ``power``, ``ir``
     - pass; 12.199 mW, setup +51.0 ps, hold +6.1 ps (FF); 1,635 hold
       buffers
   * - R58
     - top on R57's tile, the column gates on the tile buffers; sign-off
       ``slack``, ``electrical``, ``power``
     - pass; top's own 39.651 mW, setup +18.8 ps, hold +11.8 ps (FF);
       ``make pad-need`` on R57 and R58 asked for 22 ps on the core inputs
   * - R59
     - top as R58 without setup repair at placement; flow only
     - 2,883 fewer setup repair buffers, 1,955 more slew repeaters and
       1,068 more hold buffers; taken back
   * - R60
     - tile as R57 with its logic kept in setup repair; flow only
     - 32,781 cells with taps against 32,969, setup +29.7 ps (flow)
   * - R61
     - tile with 22 ps and its logic kept, top routed with the crosstalk
       cures; flow only
     - top setup -5.6 ps after fill (flow); cures turned off
   * - R62
     - top without the cures, shift hold repair with the hold cells; flow
       only
     - top setup +2.1 ps on ``core_req_valid[25]``; shift hold went back to
       buffers, which gave +14.8 ps
   * - R63
     - hold repair without padding of met ends at both levels; flow only
     - tile hold +0.2 ps (FF), top 2,776 hold buffers; kept at the top only
   * - R64
     - tile, whole sign-off with ``--record``
     - SIGNOFF PASS, 27 passed
   * - R65
     - top, whole sign-off with ``--record`` on the layout with the column
       gates on the tile buffers
     - stopped after the flat clock check: tile pins spread over 38 ps,
       block skew 70.3 ps, flat setup +8.0 ps
   * - R66
     - top with the gates back on the column buffer; flow only
     - setup +8.3 ps, 2,873 hold buffers (1,985 of them from global route)
   * - R67
     - top with no padding of met hold ends, whole sign-off with
       ``--record``
     - SIGNOFF PASS, 29 passed; own checks pass
   * - R68, R69
     - ``make signoff`` from a clean checkout at ``9fcae09``
     - SIGNOFF PASS at both levels, own checks pass, figures as R64 and R67
   * - R70, R71
     - ``signoff run --release`` at both levels from a clean checkout at
       ``9fcae09``
     - SIGNOFF PASS at both levels

Before and after
----------------

Release 1.0.3 is R49 and R50 (the same layouts as R53 and R54), release 1.1
is R68 and R69. Slacks are the sign-off command's, in ps, with the tiles as
timing views at the top; "flat" is ``make own-flat-timing``.

.. list-table:: Cells, hold buffers and power
   :header-rows: 1

   * - Figure
     - Tile, 1.0.3
     - Tile, 1.1
     - Top, 1.0.3
     - Top, 1.1
   * - Placed cells
     - 36,802
     - 32,259
     - 53,842
     - 51,973
   * - Registers
     - 5,811
     - 5,811
     - 8,983
     - 8,983
   * - Logic
     - 20,600
     - 20,580
     - 20,996
     - 20,998
   * - Clock tree and clock gates
     - 429
     - 429
     - 572
     - 573
   * - Port buffers
     - 1,459
     - 1,459
     - 7,983
     - 7,983
   * - Timing-repair buffers
     - 2,239
     - 2,374
     - 11,658
     - 11,993
   * - Hold buffers
     - 6,263
     - 1,605
     - 3,067
     - 873
   * - ``scan_en`` tree
     - 1
     - 1
     - 583
     - 570
   * - Cell area (um2)
     - 5,094.9
     - 4,687.0
     - 8,448.8
     - 8,238.3
   * - Hold buffer power (mW)
     - 0.806
     - 0.104
     - 0.606
     - 0.127
   * - Virus power (mW)
     - 12.783
     - 12.147
     - 39.593 own, 141.854 block
     - 39.739 own, 136.912 block

The tile's 1,605 hold buffers sit on the core inputs (776), ``return_*``
(168), ``config_*`` (34), ``table_*`` (22), ``alloc_*`` (4), ``scan_in*``
(3), ``rst_n`` (1) and inside the tile (597). The top's 873 sit on the
scan links (335), the accelerator ports (448), ``axil_*`` (18), the issue
pins (12), other block ports (2) and in the strip (58).

.. list-table:: Slack by level, mode and corner (ps)
   :header-rows: 1

   * - Check
     - Tile, 1.0.3
     - Tile, 1.1
     - Top, 1.0.3
     - Top, 1.1
   * - Setup, func, SS
     - +37.8
     - +26.2
     - +17.7
     - +5.6
   * - Setup, func, FF
     - +140.7
     - +151.5
     - +240.9
     - +251.2
   * - Hold, func, SS
     - +31.5
     - +21.8
     - +30.1
     - +25.8
   * - Hold, func, FF
     - +8.8
     - +2.4
     - +13.6
     - +10.2
   * - Hold, shift, SS
     - +31.5
     - +21.8
     - +30.1
     - +25.8
   * - Hold, shift, FF
     - +8.8
     - +2.4
     - +13.6
     - +9.6
   * - Flat setup, func, SS
     -
     -
     - +27.6
     - +14.9
   * - Flat hold, func, FF
     -
     -
     - +8.5
     - +2.0
   * - Flat hold, shift, FF
     -
     -
     - +8.5
     - +1.8

.. list-table:: Clock and IR
   :header-rows: 1

   * - Figure
     - Release 1.0.3
     - Release 1.1
   * - Insertion delay, flat at SS (limit 595 ps, 714 ps through the divider)
     - 514.3 ps, 492.5 ps
     - 513.0 ps, 490.3 ps
   * - Skew over the block and in a tile, flat at SS (limits 100 and 80 ps)
     - 42.8 ps, 18.9 ps
     - 50.1 ps, 22.7 ps
   * - Tile, worst drop at virus power, VDD and VSS (limit 0.4%)
     - 0.188%, 0.200%
     - 0.228%, 0.241%
   * - Top, worst drop at virus power, VDD and VSS (limit 2.0%)
     - 1.109%, 1.312%
     - 1.195%, 1.198%
   * - Worst placement at 1.25 times, flat analysis, VDD and VSS (limit 3%)
     - u_tile3 1.07%, 0.97%
     - u_tile3 1.13%, 1.01%
   * - Worst placement at 1.25 times, sum check, VDD and VSS (limit 3%)
     - u_tile0 1.62%, u_tile5 1.62%
     - u_tile0 1.61%, u_tile5 1.61%

The tile's worst drop rose by 0.04 points with its new placement and stays
within its 0.4% share. The top's worst VSS drop fell from 1.31% to 1.20% and
its VDD drop rose from 1.11% to 1.20%. The IR maps in ``doc/images`` show
where.

The targets of release 1.1 are met: 1,605 hold buffers in the tile against
at most 3,500, 136.91 mW against at most 139.0 mW, the tile's placed cells
4,543 fewer where its hold and repair buffers fell by 4,523, the top's 1,869
fewer where they fell by 1,859, and every target of the specification at
both levels and flat, with the outlines unchanged. The margins are thinner,
as the README's known weaknesses say.

IR maps
-------

``make ir-maps`` after R68 and R69, in the same clean checkout, built both
levels again without their hot-spot repair, judged their power and IR, and
redrew the twelve maps in ``doc/images``, now with a colour scale in mV, a
title and, at the top and the worst placement, the bump sites. Without the
repair the tile drops 0.32% (VDD), the top 1.65% (VSS), and the worst
placement in the flat analysis is u_tile3 VDD at 1.47% at 1.25 times; with
it, 0.24%, 1.20% and 1.13%. ``make own-check-cases`` passed in the same
checkout.

Not run
-------

The derivation of the pad was not taken to a fixed point: ``make pad-need`` on
R64 and R67 asks for 17 ps on the core inputs, where the layouts keep 22 ps
and the worst core-input path keeps +10.4 ps at FF. The hold cells were
judged on their delay, energy and area in the kit's tables, not in a
simulation of their own. No attempt was made to route the request lanes on
higher layers to save repeaters.
