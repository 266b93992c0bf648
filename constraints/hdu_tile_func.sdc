# Tile functional constraints, in ps and fF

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold pad that the tile keeps at its registered pins, by port group
# The pad covers what flat timing finds short at each group beyond the tile's own hold. Paths from
# the block's core ports have no common clock path with the tile's registers, so the top's tree and
# its derates count in full there; paths from and to top registers share the tree up to the column
# buffer and need little or nothing.
# Begin of the generated hold pad, written by scripts/pad_sizes.py from the flat hold of R57 and R58
# Each group is padded until its worst flat path keeps 8 ps of hold
set hold_pad(core_inputs) 22
set hold_pad(core_outputs) 0
set hold_pad(reset) 0
set hold_pad(return) 0
set hold_pad(config) 0
set hold_pad(table) 0
set hold_pad(issue) 0
set hold_pad(event) 0
# End of the generated hold pad

# Core call and writeback pins
set core_inputs [get_ports {core_req_valid* core_req_data* core_wb_ready*}]
set core_outputs [get_ports {core_req_ready* core_wb_valid* core_wb_data*}]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min [expr {-$hold_pad(core_inputs)}] $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min [expr {-$hold_pad(core_outputs)}] $core_outputs

# Allocation loop
set_output_delay {*}$outside -max 820 [get_ports alloc_request*]
set_output_delay {*}$outside -min 0 [get_ports alloc_request*]
set_input_delay {*}$outside -max 820 [get_ports alloc_grant*]
set_input_delay {*}$outside -min 0 [get_ports alloc_grant*]

# Strip-facing registered pins
set strip_inputs [get_ports {rst_n return_* config_* table_*}]
set strip_outputs [get_ports {issue_* event_* held_slots*}]
set_input_delay {*}$outside -max 600 $strip_inputs
set_output_delay {*}$outside -max 600 $strip_outputs
foreach {group ports} {reset rst_n return return_* config config_* table table_*} {
  set_input_delay {*}$outside -min [expr {-$hold_pad($group)}] [get_ports $ports]
}
foreach {group ports} {issue issue_* event {event_* held_slots*}} {
  set_output_delay {*}$outside -min [expr {-$hold_pad($group)}] [get_ports $ports]
}

# Scan chain pins
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
