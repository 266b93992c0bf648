# Tile shift constraints, in ps and fF

# Tester clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en high while shifting, which selects the chains and opens every clock gate by its
# test enable.
set_case_analysis 1 [get_ports scan_en]

# Hold both resets inactive, as the tester keeps them while shifting.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports table_reset]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Tester timing
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {core_req_valid* core_req_data* core_wb_ready* alloc_grant* return_* config_* table_write table_index* table_entry* scan_in*}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
