Sign-off from a clean checkout
==============================

These runs build both levels from a fresh clone with an empty ``build/``
folder, by ``make signoff`` and then ``make handoff``, ``make
timing-excerpt``, ``make ir-maps`` and ``make own-check-cases``, each with the
default of four threads. They compare the result with the layouts of the
release runs R27 and R29, which had been built step by step in one build
folder with four to eight threads.

R30: a clean build stopped
--------------------------

The first clean build, at ``05e94e9``, synthesized the top twice. Its log::

   synth: hdu_top into build/hdu_top
   synth: 29434 kit cells, RVT 28715, LVT 471, SLVT 248 (0.8%)
   ...
   == hdu_top gds
   synth: hdu_top into build/hdu_top
   synth: 29871 kit cells, RVT 29186, LVT 297, SLVT 388 (1.3%)
   == hdu_top 1_floorplan
   == hdu_top 2_pdn

The top's synthesis found the tile's slow view by a wildcard, taken when
make started. In a clean build the view did not exist yet, so the top was
synthesized without it and laid out through GDS. The next make, for the bump
map, found the view, synthesized the top again and rebuilt its floorplan
and grid. The GDS then came from one netlist and ``synth.v`` and the first
stages from the other. The run was stopped during the tile's sign-off. The
view is now a prerequisite of the top's synthesis, built by the tile's flow
first (``83ba32d``), and the views, GDS, pictures and bump map rebuild on
their inputs' content, like the flow's stages (``e13f913``).

R31 to R34: clean build at ``83ba32d``
--------------------------------------

The second clean build synthesized each level once, the top with the tile's
view (29,871 cells, the ``synth_cells`` figure of R29). These results came
out byte for byte as in the build of R27 and R29 (SHA-256 compared): both
levels' synthesized, placed and routed netlists and GDS files, the tile's
routed DEF and database, its LEF and its three timing views, every stage's
DEF of the top from synthesis to routing, and the bump map. The thread count
of the flow, four here against four to eight there, did not change them.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Verdict
   * - R31
     - ``make signoff``: the tile's whole run
     - SIGNOFF PASS, 28 passed, the figures of R25
   * - R32
     - ``make signoff``: the top's whole run, then ``make own-checks``
     - SIGNOFF PASS, 30 passed, the figures of R29; the constraint audit
       (sdc, constrained, exceptions and clocks) took 3,229 s (54 minutes); every own
       check passes
   * - R33
     - ``signoff run signoff/hdu_tile.toml --release``
     - SIGNOFF PASS, 28 passed
   * - R34
     - ``signoff run signoff/hdu_top.toml --release``
     - SIGNOFF PASS, 30 passed, the figures of R29

The release runs R33 and R34 ran in the same folder, each into a folder of
its own under ``build/signoff-runs``, beside the steps after ``make
signoff``.

Figures of R31 and R32 (``report.json`` and the own checks' output):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (R31)
     - Top (R32)
   * - Setup at SS
     - +37.8 ps
     - +17.7 ps with the tiles as views, +27.6 ps flat
   * - Hold at FF
     - +8.8 ps
     - +13.6 ps with the tiles as views, +8.5 ps flat (both modes)
   * - Power at the virus workload
     - 12.783 mW
     - 141.85 mW
   * - Worst tile placement at 1.25 times, flat IR analysis
     - \-
     - u_tile3 VDD, 7.51 mV (1.07%)
   * - SLVT share
     - 3.38% of 36,802 cells
     - 10.02% of 53,842 cells
   * - Cells after synthesis
     - 26,733
     - 29,871

Hand-off views
--------------

``make handoff`` ran on these layouts after R31 and R32, and passed: it
wrote the views of both levels and checked each stand-alone constraint file
against the project's constraints, in both modes at SS, TT and FF, with 72
lines passing and none failing. From its log, the top at SS in functional
mode::

   PASS hdu_top_func_ss setup: project 17.707 ps, hand-off 17.707 ps
   PASS hdu_top_func_ss hold: project 30.129 ps, hand-off 30.129 ps
   PASS hdu_top_func_ff hold: project 13.601 ps, hand-off 13.601 ps
   PASS hdu_top_shift_ff hold: project 13.601 ps, hand-off 13.601 ps

Its output folder ``build/handoff`` held these files, with a SHA-256 sum for
each in ``SHA256SUMS``. Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Tile (``tile/``)
   * - GDS
     - 162,486,218
     - 51,467,450
   * - LEF
     - 6,666,080
     - 236,324
   * - Netlist
     - 6,833,070
     - 4,591,814
   * - Liberty, SS / TT / FF
     - 19,576,497 / 19,832,229 / 19,802,203
     - 4,001,339 / 3,888,306 / 3,782,063
   * - SPEF, one for each corner
     - 146,599,200
     - 72,585,564
   * - SDC, functional, SS / TT / FF
     - 5,221 / 5,211 / 5,202
     - 3,267 / 3,272 / 3,262
   * - SDC, shift, SS / TT / FF
     - 1,773 / 1,780 / 1,757
     - 1,794 / 1,806 / 1,801

The three SPEF files of a level are one extraction, since ASAP7 has one set
of extraction rules. The tile's GDS in the hand-off has the SHA-256 sum of
the layout that R31 signed off (``5fbc969b…``).

The corners' timing views are each written in a session with that corner
alone loaded, and from constraints without the ports' driving cells. In
this build the tile's fast view gives a clock-to-output of 224 to 240 ps at
the smallest load, against 405 to 435 ps in the slow view, so the fast view
does not carry slow delays.

After the sign-off
------------------

``make timing-excerpt`` wrote ``runs/timing_final.rst`` again from R31 and
R32, with the same paths and figures as from R25 and R26; only the commit in
its heading changed. ``make ir-maps`` built both levels again without their
hot-spot repair, judged their power and IR, and drew every map of
``doc/images`` byte for byte as committed; the worst placement of the flat
analysis is u_tile3 VDD, 9.37 mV (1.34%) before the repair and 7.51 mV
(1.07%) after it, at 1.25 times. That before figure put the repaired tile
under the unrepaired top. With the unrepaired tile it is 10.55 mV (1.51%)
(R44, ``r42_ir_before.rst``). ``make own-check-cases`` showed each own
check failing on its bad input.

Sign-off report excerpts
------------------------

The check lines of R32, the top's whole run of ``make signoff`` (times left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The verdict and figures of R31, the tile's::

   figures: bench_dispatch_per_kcycle=2885 synth_cells=26733 die_area_um2=7224.3 core_area_um2=7041.9 cell_area_um2=5094.9 wire_length_um=2.5295e+05 power_mw=12.783 period_ns=1.1198 setup_slack_ns=0.037764 hold_slack_ns=0.008811 timed_endpoints=24680 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS hdu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The verdicts of the release runs R33 and R34::

   SIGNOFF PASS hdu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
