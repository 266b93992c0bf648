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
   * - R6
     - tile
     - routed, port buffers and 60 ps hold pad
     - +26.4
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 7,224
     - ``r08_closure.rst``
   * - R7
     - top
     - routed, east-band guides, clock-by-clock scan stitch
     - +7.9
     - 0
     - met
     - 0
     - 0
     - 91,186
     - ``r08_closure.rst``
   * - R8
     - tile
     - whole sign-off, SIGNOFF PASS
     - +28.9
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 7,224
     - ``r08_closure.rst``
   * - R9
     - top
     - whole sign-off, open items only
     - +18.8 (flat)
     - 0
     - +6.3 (FF, flat)
     - 0
     - 0
     - 91,186
     - ``r09_top_signoff.rst``
   * - R10
     - top
     - routed, designed ``scan_en`` tree; electrical and slack checks only
     - -39.9
     - -39.9
     - -43.2 (SS)
     - 0
     - 0
     - 91,186
     - ``r10_scan_enable.rst``
   * - R11
     - top
     - routed on the current RTL, no shift-mode step
     - -37.9 (flat)
     - -37.9 (flat)
     - -68.0 (flat)
     - \-
     - 0
     - 91,186
     - ``r11_flat_timing.rst``
   * - R12
     - top
     - R11 with shift-mode hold repair alone
     - -37.9 (flat)
     - -37.9 (flat)
     - -68.0 (flat)
     - \-
     - 0
     - 91,186
     - ``r11_flat_timing.rst``
   * - R13
     - top
     - R11 with shift-mode hold repair, both modes timed
     - -37.9 (flat)
     - -37.9 (flat)
     - -68.0 (flat)
     - \-
     - 0
     - 91,186
     - ``r11_flat_timing.rst``
   * - R14
     - top
     - R9 with shift-mode hold repair, both modes timed, outside the flow
     - +18.8 (flat)
     - 0
     - +8.9 (FF, flat)
     - \-
     - not checked
     - 91,186
     - ``r11_flat_timing.rst``
   * - R15
     - tile
     - routed with the supply hot-spot repair; power, IR, timing, clocks,
       routing, grid, DRC and LVS checks
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r15_tile_ir_repair.rst``
   * - R16
     - top
     - routed, synchronizer bound of 1,500 ps
     - -31.2
     - -31.2
     - -63.7 (SS)
     - 0
     - 0
     - 91,186
     - ``r16_divider_startup.rst``
   * - R17
     - top
     - routed, bound of one ``clk_axi`` period, SDC read again after extraction
     - -4.7
     - -12.0
     - +9.8 (FF)
     - 0
     - 0
     - 91,186
     - ``r16_divider_startup.rst``
   * - R18
     - top
     - whole sign-off of R17, stopped after macros; crossings failed
     - \-
     - \-
     - \-
     - \-
     - 0
     - 91,186
     - ``r16_divider_startup.rst``
   * - R19
     - top
     - routed on the frozen RTL with the merged flow
     - +25.1
     - 0
     - +13.8 (FF)
     - 0
     - 0
     - 91,186
     - ``r16_divider_startup.rst``
   * - R20
     - top
     - routed on the current RTL without the hot-spot repair; power, IR, slack
     - -37.9 (``axil_aresetn``)
     - -37.9
     - -40.8 (SS)
     - 0
     - 0
     - 91,186
     - ``r20_top_ir_repair.rst``
   * - R21
     - top
     - routed with the hot-spot repair; power, IR, slack
     - -35.7 (``axil_aresetn``)
     - -35.7
     - -39.8 (SS)
     - 0
     - 0
     - 91,186
     - ``r20_top_ir_repair.rst``
   * - R22
     - tile
     - whole sign-off with the supply repair, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r22_closure.rst``
   * - R23
     - top
     - whole sign-off, stopped: tree buffer and net of one name
     - \-
     - \-
     - \-
     - 0
     - 0
     - 91,186
     - ``r22_closure.rst``
   * - R24
     - top
     - whole sign-off, stopped: tiles at 0 mW, tile GDS rewritten
     - \-
     - \-
     - \-
     - 0
     - 0
     - 91,186
     - ``r22_closure.rst``
   * - R25
     - tile
     - whole sign-off, SIGNOFF PASS, recorded
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r22_closure.rst``
   * - R26
     - top
     - whole sign-off at the final repair, recorded; SIGNOFF FAIL on the
       record check alone (its pending row had nothing left under it)
     - +17.7 (+27.6 flat)
     - 0
     - +13.6 (FF; +8.5 flat)
     - 0
     - 0
     - 91,186
     - ``r22_closure.rst``
   * - R27
     - tile
     - release run (``--release``), SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r22_closure.rst``
   * - R28
     - top
     - release run, stopped: tile view missing while ``make handoff`` ran
     - \-
     - \-
     - \-
     - 0
     - 0
     - 91,186
     - ``r22_closure.rst``
   * - R29
     - top
     - release run (``--release``), SIGNOFF PASS
     - +17.7 (+27.6 flat)
     - 0
     - +13.6 (FF; +8.5 flat)
     - 0
     - 0
     - 91,186
     - ``r22_closure.rst``
   * - R30
     - tile, top
     - ``make signoff`` from a clean checkout, stopped: the top synthesized
       twice, without and with the tile's view
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r30_clean_build.rst``
   * - R31
     - tile
     - ``make signoff`` from a clean checkout at ``83ba32d``, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r30_clean_build.rst``
   * - R32
     - top
     - the same ``make signoff``, SIGNOFF PASS, own checks pass
     - +17.7 (+27.6 flat)
     - 0
     - +13.6 (FF; +8.5 flat)
     - 0
     - 0
     - 91,186
     - ``r30_clean_build.rst``
   * - R33
     - tile
     - release run (``--release``) at ``83ba32d``, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r30_clean_build.rst``
   * - R34
     - top
     - release run (``--release``) at ``83ba32d``, SIGNOFF PASS
     - +17.7
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 91,186
     - ``r30_clean_build.rst``
   * - R35
     - tile
     - whole run at ``ea1d129`` with the extra bench run, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r35_mutants.rst``
   * - R36
     - tile
     - whole run at ``766250e``, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r35_mutants.rst``
   * - R37
     - top
     - whole run at ``766250e`` beside R36, SIGNOFF FAIL (levels, record: R36 had emptied the tile's run folder)
     - +17.7
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 91,186
     - ``r35_mutants.rst``
   * - R38
     - tile
     - release run (``--release``) at ``6800de2``, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r35_mutants.rst``
   * - R39
     - top
     - release run (``--release``) at ``6800de2``, SIGNOFF PASS
     - +17.7
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 91,186
     - ``r35_mutants.rst``
   * - R40
     - tile
     - ``make signoff`` from a clean checkout at ``6800de2``, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r35_mutants.rst``
   * - R41
     - top
     - ``make signoff`` from a clean checkout at ``6800de2``, SIGNOFF PASS, own checks pass
     - +17.7
     - 0
     - +13.6 (FF; +8.5 flat)
     - 0
     - 0
     - 91,186
     - ``r35_mutants.rst``
   * - R42
     - tile
     - ``power`` and ``ir`` without the hot-spot repair, at ``83ba32d``, pass (2.22 / 2.58 mV)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,224
     - ``r42_ir_before.rst``
   * - R43
     - top
     - ``power`` and ``ir`` without the hot-spot repair, at ``83ba32d``, pass (10.39 / 12.35 mV)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 91,186
     - ``r42_ir_before.rst``
   * - R44
     - top
     - flat IR before the repair with the unrepaired tile: worst placement 1.51%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r42_ir_before.rst``
   * - R45
     - tile
     - lock, design, bench, coverage and mutants with the bench of ``9f677c4``, pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r45_reset_tests.rst``
   * - R46
     - top
     - lock, design, bench, coverage and mutants with the bench of ``9f677c4``, pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r45_reset_tests.rst``
   * - R47
     - tile
     - ``drc`` with ``--seed`` 2, 3 and 4 on the layout of ``6800de2``, pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,224
     - ``r45_reset_tests.rst``
   * - R48
     - top
     - ``drc`` with ``--seed`` 2, 3 and 4 on the layout of ``6800de2``, pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - 91,186
     - ``r45_reset_tests.rst``
   * - R49
     - tile
     - ``make signoff`` from a clean checkout at ``2067647``, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r45_reset_tests.rst``
   * - R50
     - top
     - ``make signoff`` from a clean checkout at ``2067647``, SIGNOFF PASS, own checks pass
     - +17.7
     - 0
     - +13.6 (FF; +8.5 flat)
     - 0
     - 0
     - 91,186
     - ``r45_reset_tests.rst``
   * - R51
     - tile
     - release run (``--release``) at ``2067647``, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r45_reset_tests.rst``
   * - R52
     - top
     - release run (``--release``) at ``2067647``, SIGNOFF PASS
     - +17.7
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 91,186
     - ``r45_reset_tests.rst``
   * - R53
     - tile
     - ``make signoff`` from a clean checkout at ``d9b174d``, SIGNOFF PASS
     - +37.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,224
     - ``r53_clean_build.rst``
   * - R54
     - top
     - ``make signoff`` from a clean checkout at ``d9b174d``, SIGNOFF PASS,
       own checks pass; then ``make handoff`` and ``make ir-maps``
     - +17.7
     - 0
     - +13.6 (FF; +8.5 flat)
     - 0
     - 0
     - 91,186
     - ``r53_clean_build.rst``
   * - R55
     - top (RTL)
     - ``make reset-starts``: 96 power-ups from drawn start states pass, and
       22 of 96 fail on a bad divider
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r55_reset_starts.rst``
   * - R56
     - tile, top
     - flat hold at the tile pins without the pad, on the release layouts (R53, R54)
     - \-
     - \-
     - +46.1 (FF, core inputs); -31.4 without the pad
     - \-
     - \-
     - \-
     - ``r56_power_recovery.rst``
   * - R57
     - tile
     - pad by port group (20 ps on core inputs) and hold cells; sign-off slack, electrical, power and IR
     - +51.0
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 7,224
     - ``r56_power_recovery.rst``
   * - R58
     - top
     - on R57's tile, column gates on the tile buffers; sign-off slack, electrical and power
     - +18.8
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 91,186
     - ``r56_power_recovery.rst``
   * - R59
     - top
     - as R58 without setup repair at placement; flow only
     - +30.8 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0
     - 91,186
     - ``r56_power_recovery.rst``
   * - R60
     - tile
     - as R57 with its logic kept in setup repair; flow only
     - +29.7 (flow)
     - 0
     - +6.6 (FF, flow)
     - 0
     - 0
     - 7,224
     - ``r56_power_recovery.rst``
   * - R61
     - tile, top
     - pad of 22 ps; top routed with the crosstalk cures; flow only
     - -5.6 (top, flow)
     - -8.8
     - +12.1 (FF, flow)
     - 0
     - 0
     - 91,186
     - ``r56_power_recovery.rst``
   * - R62
     - top
     - crosstalk cures off, shift hold with hold cells; flow only
     - +2.1 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0
     - 91,186
     - ``r56_power_recovery.rst``
   * - R63
     - tile, top
     - hold repair without padding of met ends at both levels; flow only
     - +24.9 tile, +8.6 top (flow)
     - 0
     - +0.2 tile (FF, flow)
     - 0
     - 0
     - \-
     - ``r56_power_recovery.rst``
   * - R64
     - tile
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +26.2
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 7,224
     - ``r56_power_recovery.rst``
   * - R65
     - top
     - whole sign-off with ``--record`` on the layout with the column gates on the tile buffers, stopped after the flat clock check
     - \-
     - \-
     - \-
     - 0
     - 0
     - 91,186
     - ``r56_power_recovery.rst``
   * - R66
     - top
     - column gates back on the column buffer; flow only
     - +8.3 (flow)
     - 0
     - +12.2 (FF, flow)
     - 0
     - 0
     - 91,186
     - ``r56_power_recovery.rst``
   * - R67
     - top
     - whole sign-off with ``--record``, no padding of met hold ends, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF; +1.8 flat)
     - 0
     - 0
     - 91,186
     - ``r56_power_recovery.rst``
   * - R68
     - tile
     - ``make signoff`` from a clean checkout at ``9fcae09``, SIGNOFF PASS
     - +26.2
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 7,224
     - ``r56_power_recovery.rst``
   * - R69
     - top
     - ``make signoff`` from a clean checkout at ``9fcae09``, SIGNOFF PASS, own checks pass; then ``make handoff`` and ``make ir-maps``
     - +5.6
     - 0
     - +9.6 (FF; +1.8 flat)
     - 0
     - 0
     - 91,186
     - ``r56_power_recovery.rst``
   * - R70
     - tile
     - release run (``--release``) at ``9fcae09``, SIGNOFF PASS
     - +26.2
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 7,224
     - ``r56_power_recovery.rst``
   * - R71
     - top
     - release run (``--release``) at ``9fcae09``, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 91,186
     - ``r56_power_recovery.rst``
   * - R72
     - top (ECO)
     - first ECO layout, flow's own timing only; core reset net across the die
     - +8.6
     - 0
     - +12.2 (FF)
     - \-
     - 0
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R73
     - top (ECO)
     - second ECO layout, sign-off ``--only`` logic and timing groups, ERROR (nets named as cells)
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R74
     - top (ECO)
     - delivered ECO layout, sign-off ``--only`` frozen, goals, equivalence, PASS
     - \-
     - \-
     - \-
     - \-
     - 0
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R75
     - top (ECO)
     - R74, sign-off ``--only`` timing and electrical groups, PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R76
     - top (ECO)
     - R74, whole sign-off run with revision 1's bench, FAIL on the bench's ``ID`` alone
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R77
     - top (ECO)
     - sign-off ``--only`` bench, coverage, mutants with the testbench patch, PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r72_eco_revision2.rst``
   * - R78
     - top (ECO)
     - whole run with ``--record``, lost to memory
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r72_eco_revision2.rst``
   * - R79
     - top (ECO)
     - whole sign-off run with ``--record`` at ``fec7b0f``, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R80
     - top (ECO)
     - ``make own-checks`` on R79's layout, every check PASS
     - +14.0 flat
     - 0
     - +2.0 flat (FF)
     - \-
     - \-
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R81
     - tile
     - release run (``--release``) at ``fec7b0f``, SIGNOFF PASS
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r72_eco_revision2.rst``
   * - R82
     - tile
     - ``make signoff`` from a clean checkout at ``e2a6701``, SIGNOFF PASS
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r72_eco_revision2.rst``
   * - R83
     - top
     - ``hdu_top`` judged again in the clean build of R82, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R84
     - top, top (ECO)
     - ``make signoff`` from a clean checkout at ``e2a6701``, both tops run side by side and lost for memory
     - \-
     - \-
     - \-
     - \-
     - \-
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R85
     - top
     - release run (``--release``) at ``3631d1d``, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R86
     - top (ECO)
     - release run (``--release``) at ``e2a6701`` in the clean build of R82, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r72_eco_revision2.rst``
   * - R87
     - tile, top, top (ECO)
     - mutants with ``--seed`` 2, 3 and 4 on release 1.2's bench, 27 survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r87_mutant_draws.rst``
   * - R88
     - tile
     - release run (``--release``) with the testbench of ``184f77e``, SIGNOFF PASS
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r87_mutant_draws.rst``
   * - R89
     - tile, top (ECO)
     - mutants with ``--seed`` 2, 3 and 4 on the final bench, every draw passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r87_mutant_draws.rst``
   * - R90
     - tile, top (ECO)
     - mutants with ``--seed`` 5 on the final bench, 29 of 30 and 19 of 20 each
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r87_mutant_draws.rst``
   * - R91
     - top (ECO)
     - release run (``--release``) with the testbench of ``184f77e``, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r87_mutant_draws.rst``
   * - R92
     - top
     - release run (``--release``) with the testbench of ``184f77e``, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r87_mutant_draws.rst``
   * - R93
     - top
     - mutants with ``--seed`` 2 and 3 on the final bench, both pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r87_mutant_draws.rst``
   * - R94
     - tile, top, top (ECO)
     - ``make signoff`` from a clean checkout at ``9660bd7``, release 1.2.1: SIGNOFF PASS on all three and every own check, in 2 hours 12 minutes
     - +26.2, +5.6, +5.6
     - 0
     - +2.4, +9.6, +9.6 (FF)
     - \-
     - 0
     - 7,224; 91,186; 91,186
     - ``r87_mutant_draws.rst``
   * - R95
     - top
     - mutants with ``--seed`` 4 on the final bench, 30 of 30 and 19 of 20, passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r87_mutant_draws.rst``
   * - R96
     - tile
     - release run (``--release``) with the pending row of the allocator miss, SIGNOFF PASS
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r87_mutant_draws.rst``
   * - R97
     - top (ECO)
     - release run (``--release``) with the pending row of the allocator miss, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r87_mutant_draws.rst``
   * - R98
     - top
     - release run (``--release``) with the pending row of the allocator miss, SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r87_mutant_draws.rst``
   * - R99
     - top (ECO)
     - logic and timing groups after the ECO with the tiles' enable cell (138 added), all pass
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - \-
     - 91,186
     - ``r99_axil_reset_window.rst``
   * - R100
     - top (ECO)
     - bench group on the mended RTL with the earlier bench, 15 of 15
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r99_axil_reset_window.rst``
   * - R101
     - top (ECO)
     - bench, coverage, mutants (30 of 30, 20 of 20) and gatesim with the final bench, all pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r99_axil_reset_window.rst``
   * - R102
     - tile
     - power and ir over the virus window, 13.43 mW, drop 0.28%
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,224
     - ``r99_axil_reset_window.rst``
   * - R103, R104
     - top (ECO), top
     - power and ir before the tile's whole run, no tile power counted, taken back
     - \-
     - \-
     - \-
     - \-
     - \-
     - 91,186
     - ``r99_axil_reset_window.rst``
   * - R105
     - tile
     - whole run with ``--record`` and the virus window, SIGNOFF PASS
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r99_axil_reset_window.rst``
   * - R106, R107
     - top (ECO), top
     - power and ir with ``--record`` and the virus window, 152.33 and 152.32 mW, drop 1.34%
     - \-
     - \-
     - \-
     - \-
     - \-
     - 91,186
     - ``r99_axil_reset_window.rst``
   * - R108
     - top (ECO)
     - size with ``--record``, 29,583 synthesized cells for the mended RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r99_axil_reset_window.rst``
   * - R109, R110
     - tile, top
     - ``make ir-maps``: power and ir without the hot-spot repair over the virus window, drop 0.35% and 1.83%; flat worst placement 1.26% after and 1.62% before the repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,224, 91,186
     - ``r99_axil_reset_window.rst``
   * - R111
     - tile, top, top (ECO)
     - ``make signoff`` from a clean checkout of ``bab399d``: tile SIGNOFF PASS; top SIGNOFF FAIL on the record check alone (two bench figures not recorded); ECO'd top's run stopped
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r99_axil_reset_window.rst``
   * - R112
     - tile
     - release run (``--release``) with the virus window, SIGNOFF PASS
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r99_axil_reset_window.rst``
   * - R113 to R115
     - top (ECO)
     - mutants with ``--seed`` 2, 3 and 4 on the mended RTL: 27, 29 and 30 of 30, 20, 20 and 19 of 20, pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r99_axil_reset_window.rst``
   * - R116, R117
     - top (ECO), top
     - bench with ``--record``, the window's bench figures written
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r99_axil_reset_window.rst``
   * - R118
     - top (ECO)
     - whole run in the clean checkout of R111 at ``9bbaf2d``, and the own checks: SIGNOFF PASS, every own check passes
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r99_axil_reset_window.rst``
   * - R119
     - top
     - whole run in the clean checkout of R111 at ``2d16fc8``: SIGNOFF PASS
     - +5.6
     - 0
     - +9.6 (FF)
     - \-
     - 0
     - 91,186
     - ``r99_axil_reset_window.rst``
   * - R120
     - tile
     - whole run with ``--record`` at ``370b68d``, revision 2's RTL and testbench: SIGNOFF PASS, every recorded figure repeats
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r120_top_from_rtl.rst``
   * - R121
     - top
     - whole run on the first layout from revision 2's RTL, stopped after 14 passing groups: 1,296 east and west pins had moved
     - \-
     - \-
     - \-
     - \-
     - 0
     - 91,186
     - ``r120_top_from_rtl.rst``
   * - R122
     - top
     - whole run with ``--record`` at ``f531a39``, release 1.1's pins put back: SIGNOFF PASS
     - +12.3
     - 0
     - +8.9 (FF)
     - \-
     - 0
     - 91,186
     - ``r120_top_from_rtl.rst``
   * - R123
     - tile, top
     - ``make own-checks`` on R120 and R122: every check passes; flat setup +16.6, flat hold +4.3 (FF), IR sum 1.79%, flat 1.26%
     - +16.6 (flat)
     - 0
     - +4.2 (FF, flat)
     - \-
     - \-
     - \-
     - ``r120_top_from_rtl.rst``
   * - R124
     - top
     - power and ir of the layout without the hot-spot repair: 1.56% VDD, 1.82% VSS
     - \-
     - \-
     - \-
     - \-
     - \-
     - 91,186
     - ``r120_top_from_rtl.rst``
   * - R125
     - top
     - mutants at ``--seed 2``: 27 of 30, 20 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r120_top_from_rtl.rst``
   * - R126
     - top
     - ``make ir-draw``: flat analysis of both layouts, worst placement 1.26% after and 1.63% before the repair; IR maps redrawn
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r120_top_from_rtl.rst``
   * - R127
     - tile, top
     - ``make handoff``: views of both levels; each stand-alone constraint file gives the project's slack (72 comparisons, none failing)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r120_top_from_rtl.rst``
   * - R128
     - tile
     - ``make THREADS=8 signoff`` in a clean clone of ``9a4eabc``, layouts byte for byte as the main build: SIGNOFF PASS, record compared
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r120_top_from_rtl.rst``
   * - R129
     - top
     - whole run in the clean checkout of R128: SIGNOFF PASS, record compared
     - +12.3
     - 0
     - +8.9 (FF)
     - \-
     - 0
     - 91,186
     - ``r120_top_from_rtl.rst``
   * - R130
     - tile, top
     - own checks in the clean checkout of R128: every check passes, as R123
     - +16.6 (flat)
     - 0
     - +4.2 (FF, flat)
     - \-
     - \-
     - \-
     - ``r120_top_from_rtl.rst``
   * - R131
     - tile
     - ``signoff run --release``: SIGNOFF PASS, the project's row of ``signoff/pending`` alone open
     - +26.2
     - 0
     - +2.4 (FF)
     - \-
     - 0
     - 7,224
     - ``r120_top_from_rtl.rst``
   * - R132
     - top
     - ``signoff run --release``: SIGNOFF PASS, the project's row of ``signoff/pending`` alone open
     - +12.3
     - 0
     - +8.9 (FF)
     - \-
     - 0
     - 91,186
     - ``r120_top_from_rtl.rst``
   * - R133
     - top
     - mutants at ``--seed 3``: 29 of 30, 20 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r120_top_from_rtl.rst``
   * - R134
     - top
     - mutants at ``--seed 4``: 30 of 30, 19 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r120_top_from_rtl.rst``
