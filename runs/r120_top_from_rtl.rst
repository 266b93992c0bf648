R120 to R134: revision 2 laid out from its RTL, release 1.4
===========================================================

Release 1.3 signed off two tops. Revision 1's (``hdu_top``, built from
release 1.1's RTL) still took a call whose beat 0 was accepted at E+2 of an
``axil_aresetn`` reset alone, E being the ``clk`` edge at which the
domain's reset register falls. Its lookup, made in the cycle after beat 0,
saw the routing table cleared at E+2, and the call completed -ENOSYS. The
ECO'd top (``hdu_top_eco``) mended it, but an ECO is made on revision 1's
routed top and cannot reach revision 1 itself, and revision 1's testbench
had no case that shows the fault.

The mend is therefore made in the RTL, and one top is laid out from it. The
changes of ``eco/rtl.patch`` now stand in ``rtl/`` (``de38fbc``): the
counter clear, ``ID`` ``0x4844_5502`` and the tiles' enable taking the
divider's ``axil_release``, which falls one or two ``clk`` edges before
the domain's reset register. ``eco/tests.patch`` now stands in ``tests/``
(``60b4769``), so the top that is signed off runs the directed case that
places beat 0 at every edge from E-2 to E+4 in both ``clk_axi`` phases.
The twelve bad revision-2 designs joined ``tests/cases/bench_cases.tsv``,
and ``make bench-cases`` shows all 25 rows failing with their messages
after each run has passed on the unchanged design. Among them,
``enable_until_axil_reset.patch`` (the enable without ``axil_release``)
stops the ``axireset`` run with::

   axireset: beat 0 offered at E+2, E at edge 3 of axil_aresetn, was accepted
   at E+2, before the routing table copies were cleared, and the call
   completed -ENOSYS, expected port 0

The tile's synthesis gave the same netlist from the new ``rtl/``, so none
of its layout stages ran again and its layout is release 1.1's. ``make``,
``make ci`` and ``make signoff`` no longer build or judge the ECO'd top
(``370b68d``); its scripts and patches stay in the tree and run at
``b9da3c2``.

The pins
--------

The first layout from the new RTL (R121's) routed with no marker, but its
pin placer put 1,296 of the 1,455 east and west pins (accelerator,
AXI4-Lite and scan) elsewhere on their edges than release 1.1. The placer's
choice follows the netlist, and release 1.1's pins had been kept by the
ECO'd top of releases 1.2 and 1.3, so a chip routed to any of them would
have had to change at the boundary. R121 was stopped after 14 passing
groups. The floorplan now puts these pins back shape by shape from
``flow/hdu_top_pins.tcl``, which ``scripts/pin_positions.py`` writes from
release 1.1's routed top (``f531a39``). A first try with ``place_pin``
gave the M6 pins 70 nm in place of 69 nm, so the shapes are written
through the database instead.

In R122's layout all 7,985 pins of the DEF equal release 1.1's, and
``scripts/lef_pins.py`` on the two abstracts (written by the hand-off
views' first session, at SS) reports::

   lef pins: hdu_top, 7987 pins with 30491 shapes in the reference
   PASS lef pins: every pin, shape and the size are the same

The core pins were not touched: the placer puts them by core in the same
places from either netlist.

Results
-------

R120 (tile, at ``370b68d``) and R122 (top, at ``f531a39``) are whole runs
with ``--record``; both gave SIGNOFF PASS (27 and 29 checks; the record
check is not applicable with ``--record``). R123 is ``make own-checks`` on
them, every check passing. The tile's recorded figures repeat exactly.
Against release 1.3's ECO'd top (R118, clean checkout):

.. list-table::
   :header-rows: 1

   * - Figure
     - R118, ECO'd top of release 1.3
     - R122 and R123, top of release 1.4
   * - Setup at SS, func, tiles as views
     - +5.6 ps
     - +12.3 ps
   * - Hold at FF, func and shift, tiles as views
     - +10.2 ps, +9.6 ps
     - +9.2 ps, +8.9 ps
   * - Flat setup at SS, flat hold at FF (func, shift)
     - +14.9 ps, +2.0 ps, +1.8 ps
     - +16.6 ps, +4.3 ps, +4.2 ps
   * - Insertion at SS (``clk``, ``clk_axi``), block skew, tile skew
     - 512.9, 490.3, 50.1, 22.7 ps
     - 510.1, 489.8, 43.8, 22.7 ps
   * - Tile clock pins, spread of arrival at SS (flat)
     - 24.3 ps
     - 21.1 ps
   * - Virus power of the block
     - 152.33 mW
     - 151.54 mW
   * - Top IR drop after the hot-spot repair (VDD, VSS)
     - 1.34%, 1.31%
     - 1.20%, 1.29%
   * - IR at 1.25 times virus power, sum check and flat analysis
     - u_tile5 VSS 1.79%, u_tile3 VDD 1.26%
     - u_tile5 VSS 1.79%, u_tile3 VDD 1.26%
   * - Placed cells, SLVT share
     - 52,111, 12.3%
     - 53,857, 10.5%
   * - Cell area, wire, vias
     - 8,251 um2, 1.068 m, 820,879
     - 8,327 um2, 1.038 m, 805,177
   * - Synthesized cells
     - 29,583
     - 29,583

Setup at SS is worst on ``core_wb_ready[2]`` into ``u_tile0``, hold at FF
on ``acc_rsp_data[40]`` into return lane 0, as before. The full excerpt is
``runs/timing_final.rst``. The flow's own timing at the route stage gave
+15.9 ps of setup at SS and +12.1 ps of hold at FF, with no routing
marker after fill.

The hot-spot repair was judged as before: the layout without it
(``TOP_HOTSPOT_REPAIR=0``, same pins) drops 1.56% on VDD and 1.82% on VSS
(R124), against 1.20% and 1.29% with it, and in the flat analysis the
worst placement drops 1.63% without and 1.26% with it (R126, ``make
ir-draw``, which redrew the eight top maps; the tile's four are byte for
byte as committed). The flow padded 156 of its 557 clock buffers that have
more than four others within 3 um.

The mutants of the configured draw are caught 30 of 30 and 20 of 20 in
control logic (R122). The draw at seed 2 (R125) catches 27 of 30 and 20 of
20; its survivors are the allocator's mutant 1, listed in
``signoff/pending``, and two that were shown to change nothing at the ports
in release 1.2.1 (a clock-gate cell with an inverted clock pin and
``gate_override`` stuck at 1). The draws at seeds 3 and 4 (R133, R134)
catch 29 and 30 of 30 and 20 and 19 of 20, as on release 1.3's ECO'd top;
their survivors, another clock-gate cell with an inverted clock pin and
tile 5's ``gate_override_q`` inverted in its issue gate's enable, are
among those shown to change nothing at the ports.

Clean checkout
--------------

``make THREADS=8 signoff`` from a clean clone of ``9a4eabc``, with an
empty home folder and a build folder of its own, built both levels (the
tile from its synthesis on) with ``final.gds``, ``final.def``, ``final.v``
and ``synth.v`` byte for byte as the main build's, and gave SIGNOFF PASS on
``hdu_tile`` (R128, 28 checks, the record among them) and ``hdu_top``
(R129, 30 checks), then passed every own check with the same lines as R123
(R130). It took 62 minutes. The machine's memory in use peaked at 25.6 GB,
with a landing trial of ``make ci`` (0ad6e11, 37 minutes) and ``make
handoff`` (R127) beside it for part of the time.

``make handoff`` (R127, main build) wrote the views of both levels, and
each level's stand-alone constraint files gave the project's worst slack
in every one of their 72 comparisons (setup, hold, port setup and hold, in
both modes at SS, TT and FF). ``signoff run --release`` gave SIGNOFF PASS on ``hdu_tile`` (R131, 28
checks) and ``hdu_top`` (R132, 30 checks) in the main build, with
``signoff/pending`` holding only the project's row.

Not done
--------

* The mutant draw at seed 5 was not repeated; it is release 1.2.1's (R90).
* The tile's layout without the hot-spot repair was not judged again; the
  maps use release 1.3's run of it (R109, R110), on the same layout.
* The team's equivalence checker ran on the placed netlists in ``make ci``
  only; the sign-off command's equiv and rtl checks prove the final
  netlists.
* The pin comparison of the abstracts (``scripts/lef_pins.py``) was run by
  hand on this build. ``make handoff`` no longer makes it, since no
  release 1.1 abstract is built any more.
