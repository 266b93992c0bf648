Flat timing: parasitics and shift-mode hold
===========================================

The flat timing of R9 (``make own-flat-timing`` on the sign-off runs' netlists
and SPEF files) found 44 drivers without parasitics and -2.3 ps of hold in
shift mode at FF. This record gives the cause of both, the changes, and the
top's route on the current RTL (commit c8759fb) before and after them.

Drivers without parasitics
--------------------------

All 44 are open outputs of full adders (``FAx1``) whose other output is used.
No other kind was found: tile pins, top ports, escaped names such as
``u_allocator._1690_`` and the names across the hierarchy are all annotated,
and no driver was annotated only in part.

.. list-table::
   :header-rows: 1

   * - Level
     - Drivers
     - Net
   * - top
     - 11 ``CON`` pins (``_34398_`` and others) and ``u_allocator._1690_/SN``
     - none
   * - each tile
     - ``CON`` of ``_43921_``, ``_43935_``, ``_43951_`` and ``_43971_``
     - ``_23048_``, ``_23067_``, ``_23088_``, ``_23113_``, each with the driver
       as its only pin and no wire in the DEF

Since neither net has a wire, neither extraction writes it, and zero
parasitics are exact. ``scripts/flat_timing.tcl`` now lists every driver
that the timer reports without parasitics, sets aside those shown to drive
nothing (no net, or a net with no other pin or port) and fails on every
other. It also fails when the report has no count or a line it cannot read.
The case ``tests/cases/flat_parasitics_dropped_net.txt`` takes the net of
``clock_trunk_0`` out of a copy of the top's SS SPEF, and the check then
fails as it must::

   PASS case flat_parasitics_dropped_net: FAIL flat parasitics func SS: 1 loaded
   drivers without parasitics, first clock_trunk_0/Y (BUFx16f_ASAP7_75t_SL, net
   clock_trunk_0_net with 1 other pins)

A net whose SPEF name differs from the netlist's is not such a case: the
timer finds it by its pins and annotates it, with a warning.

Shift-mode hold
---------------

The failing path of R9 is not a scan chain. It runs from an AXI4-Lite input
into the register file, and only its budget comes from a tile. Lines of the
report (sign-off parasitics, FF)::

   295.0 ^ u_tile3/u_call_table.g_slot[15].slot_timeout_enable_q$_DFFE_PP_/CLK
   295.0 v input external delay
   314.5 v input279/Y (BUFx2_ASAP7_75t_R)
   334.4 v _33142_/Y (AO32x1_ASAP7_75t_R)
   350.8 v hold28350/Y (BUFx4_ASAP7_75t_R)
   362.9 v hold28351/Y (BUFx2_ASAP7_75t_R)
   362.9 v u_register_file.write_data[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   262.1 ^ u_clock_divider.u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   349.3 ^ u_register_file.write_data[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   365.2   data required time
    -2.3   slack (VIOLATED)

In shift mode every input is budgeted with 0 ps of hold from the registers'
mean ``scan_clk`` arrival, and the register file is clocked about 50 ps
later, through the divider's gate. In mission mode the same inputs count
from the ``clk_axi`` registers, so the flow, which read only the functional
constraints, never repaired them for shift. The top's own sign-off took the
mean over the top's 8,973 registers and read +3.3 ps on this path. Flat
timing takes it over all 55,461, the tiles' included, 5.8 ps earlier at FF,
and its reference pin lies in ``u_tile3``. The other six failing endpoints
(down to -0.2 ps) are register-file inputs of the same kind.

The top's route stage now repairs hold against the shift constraints too
(``flow/hdu_top_shift_hold.tcl``, sourced by ``flow/route.tcl`` before the
fill), aiming at the 12 ps margin derived in Masbate-HDU specification,
Timing budgets. A first form timed the shift constraints alone. It lifted flat
shift hold from +2.1 to +5.4 ps, but one of its buffers (``hold44740``, on
``acc_req_ready[2]`` into the output FIFO's head gate) took mission-mode
setup from +19.2 to +6.1 ps flat at SS, and to -15.6 ps in the flow's own
timing. The committed form keeps mission mode timed beside shift mode, so
that no buffer takes setup slack from it.

Runs
----

R11 to R13 are the top's route on the current RTL, from the same placed and
clock-built database (stages 1 to 7 of R11). The tile is R8. Flat figures
come from ``make own-flat-timing`` with ``TOP_RUN`` on an extraction of each
run's DEF with the kit's wire and via resistances (``rcx_patterns.rules``),
not from a sign-off run. On R9's DEF that extraction gives the same 824,753
segments and the same -2.3 ps as the sign-off SPEF. R13 was also read on the
SPEF that the sign-off command extracted from its DEF (``signoff run
signoff/hdu_top.toml --only parasitics``, stopped once the SPEF was written,
so without a verdict), and every flat figure was the same.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - R9
     - R11, no shift step
     - R12, shift alone
     - R13, both modes
   * - Shift hold, FF, flat
     - -2.3
     - +2.1
     - +5.4
     - +2.1
   * - Shift hold, FF, top alone (flow)
     - +3.3 (sign-off)
     - +6.25
     - +12.2
     - +6.25
   * - Func setup, SS, flat, worst other than the reset synchronizer
     - +18.8
     - +19.2
     - +6.1
     - +19.2
   * - Func setup / hold, SS, flat
     - +18.8 / +22.0
     - -37.9 / -68.0
     - -37.9 / -68.0
     - -37.9 / -68.0
   * - Func hold, FF, flat
     - +6.3
     - -53.0
     - -53.0
     - -53.0
   * - Open outputs set aside
     - 44
     - 47
     - 47
     - 47

In R13 the router's repair loop made both rounds (663 and then 14 hold
buffers) and undid both, because the worst hold of the session stayed on
the reset synchronizer and the count of pins over their slew and load
limits rose by four::

   [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in
   total slack, hold or limits: setup slack -26.113, total -26.113, hold slack
   -67.927, pins at or over limits 7702

R13's netlist is therefore R11's, cell for cell.

R14 shows the step where mission mode passes. It is R9's routed top (the
previous RTL) with the fill taken out, the step run on it as in the route
stage, and the fill put back, in a session outside the flow. The loop kept
both rounds (160 and then 106 hold buffers, 2,340 to 2,606 in all), and its
last detailed route ended with no violations. Shift hold at FF rose from
-4.1 to +11.4 ps in the flow's own timing, and mission-mode setup at SS
stayed at +16.8 ps. ``make own-flat-timing`` on R14 and R8 passes every
mode and corner:

.. list-table::
   :header-rows: 1

   * - Flat figure (ps)
     - R9
     - R14
   * - Shift hold, FF
     - -2.3 (sign-off SPEF)
     - +8.9
   * - Shift hold, SS
     - +22.0
     - +31.6
   * - Func setup, SS
     - +18.8
     - +18.8
   * - Func hold, FF / SS
     - +6.3 / +22.0
     - +8.9 / +31.6

On R14 the path of R9 above has two more buffers and meets hold by
21.1 ps::

   362.9 v hold28351/Y (BUFx2_ASAP7_75t_R)
   374.6 v hold47653/Y (BUFx2_ASAP7_75t_R)
   386.3 v hold47654/Y (BUFx2_ASAP7_75t_R)
   386.3 v u_register_file.write_data[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

The worst AXI4-Lite input there meets hold by 13.7 ps
(``u_register_file.write_data[18]``). The worst shift and mission-mode hold
of R14 is now inside the tiles (``u_tile4/issue_args_q[39]`` into a
call-assembly register).

Left open
---------

* The current RTL's reset synchronizer fails in mission mode on every
  run here, flat and in the flow: ``axil_aresetn`` into
  ``u_reset_control.u_axil_reset_synchronizer.first_stage`` misses setup by
  37.9 ps at SS and hold by 68.0 ps at SS and 53.0 ps at FF. The shift
  step's repair loop cannot gain while that path fails, so on the current
  RTL the step is shown to work only through R14.
* No sign-off run has read R11 to R14, and the tile's sign-off runs are
  R8's. R14 was not checked by the router after its fill. The tile's route
  stage will run again at its next build, because ``flow/route.tcl``
  changed, though its settings did not.
* ``make own-check-cases`` on the sign-off runs R8 and R9 passed all eight
  cases, the new one included. The other own checks (clock tree, Vt mix, IR,
  reset and scan) were not run on R11 to R14.
