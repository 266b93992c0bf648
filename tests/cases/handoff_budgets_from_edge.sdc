# Tile functional constraints with the port budgets counted from the clock edge rather than from
# the mean clock arrival, so that every port path differs from the project constraints

# Core clock
create_clock -name clk -period 1119.8 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set_load 3 [all_outputs]

# Hold margin that the tile keeps at its registered pins
# The top's 560 ps clock tree, derated 5% early and late, costs 50 to 85 ps of hold on every path
# between a top register or port and a tile register. Padding that inside the tile, where there is
# room, keeps thousands of hold buffers out of the strip.
set hold_margin 60

# Core call and writeback pins
set core_inputs [get_ports {core_req_valid* core_req_data* core_wb_ready*}]
set core_outputs [get_ports {core_req_ready* core_wb_valid* core_wb_data*}]
set_input_delay -clock clk -max 500 $core_inputs
set_input_delay -clock clk -min [expr {-$hold_margin}] $core_inputs
set_output_delay -clock clk -max 500 $core_outputs
set_output_delay -clock clk -min [expr {-$hold_margin}] $core_outputs

# Allocation loop
set_output_delay -clock clk -max 820 [get_ports alloc_request*]
set_output_delay -clock clk -min 0 [get_ports alloc_request*]
set_input_delay -clock clk -max 820 [get_ports alloc_grant*]
set_input_delay -clock clk -min 0 [get_ports alloc_grant*]

# Strip-facing registered pins
set strip_inputs [get_ports {rst_n return_* config_* table_*}]
set strip_outputs [get_ports {issue_* event_* held_slots*}]
set_input_delay -clock clk -max 600 $strip_inputs
set_input_delay -clock clk -min [expr {-$hold_margin}] $strip_inputs
set_output_delay -clock clk -max 600 $strip_outputs
set_output_delay -clock clk -min [expr {-$hold_margin}] $strip_outputs

# Scan chain pins
set_input_delay -clock clk -max 600 [get_ports scan_in*]
set_input_delay -clock clk -min 0 [get_ports scan_in*]
set_output_delay -clock clk -max 600 [get_ports scan_out*]
set_output_delay -clock clk -min 0 [get_ports scan_out*]

# Time the routed clock tree
set_propagated_clock [all_clocks]
