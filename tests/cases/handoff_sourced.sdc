# Tile hand-off constraints that still source the sign-off helper
create_clock -name clk -period 1119.8 [get_ports clk]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 [get_ports core_req_valid*]
set_propagated_clock [all_clocks]
