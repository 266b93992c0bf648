# Top functional constraints, in ps and fF

# Core clock
create_clock -name clk -period 1119.8 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define clk_axi on the divider's gate output, since a clock made on a register output stops the
# tree builder. The gate passes one clk pulse in two, so clk_axi rises with every second clk edge
# and is high for half a clk period.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_divider.u_gate.u_cell/GCLK]
set_clock_uncertainty -setup 34 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low in mission mode, so that scan multiplexers pass functional data and clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival clk_axi]

# Core reset
set_input_delay {*}$core_outside -max 450 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# Core call and writeback ports
set core_inputs [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 450 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 450 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Accelerator request and response ports
set acc_inputs [get_ports acc_* -filter "direction == input"]
set acc_outputs [get_ports acc_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 560 $acc_inputs
set_input_delay {*}$core_outside -min 0 $acc_inputs
set_output_delay {*}$core_outside -max 560 $acc_outputs
set_output_delay {*}$core_outside -min 0 $acc_outputs

# AXI4-Lite ports
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$axil_outside -max 1000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 1000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Phase output, also sampled at core rate
set_output_delay {*}$core_outside -max 450 -add_delay [get_ports axil_phase]
set_output_delay {*}$core_outside -min 0 -add_delay [get_ports axil_phase]

# Give axil_phase and the AXI4-Lite domain's reset a full clk_axi period against clk_axi. The divider
# changes both only at a clk edge that is followed by a clk edge without a clk_axi pulse, so the next
# clk_axi edge is at least two clk periods later. The formal proof in tests/formal (make formal)
# shows this for every state and input sequence.
set divider_registers [get_cells {u_clock_divider.axil_phase* u_clock_divider.axil_reset_n*}]
set_multicycle_path 2 -setup -start -from $divider_registers -to [get_clocks clk_axi]
set_multicycle_path 1 -hold -start -from $divider_registers -to [get_clocks clk_axi]

# AXI4-Lite reset into the divider
# The divider sees axil_aresetn through a synchronizer in clk, because clk_axi is stopped while
# both domains are in reset. The port's input delay counts from the mean clk_axi arrival, so the
# bound runs from the clock's source edge: a change launched outside reaches the first stage within
# one clk_axi period. The path keeps its hold check.
set_max_delay -ignore_clock_latency 2239.6 -from [get_ports axil_aresetn] \
  -to [get_cells u_reset_control.u_axil_reset_synchronizer.first_stage*]

# Scan chain ports
set_input_delay {*}$core_outside -max 450 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
