# Tile budget without -max or -min, which the hand-off generator cannot resolve
create_clock -name clk -period 1119.8 [get_ports clk]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 500 [get_ports core_req_valid*]
