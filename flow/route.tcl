# Detailed route, fill and final checks

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/7_global_route.odb 0
constrain_built_tree
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the guides in detail, and stop a route that does not close after the
# level's time limit with its markers left
set route_options [list -output_drc $::env(RESULTS_DIR)/reports/8_route.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1]
if {$::env(ROUTE_TIME_LIMIT) > 0} {
  lappend route_options -droute_time_limit $::env(ROUTE_TIME_LIMIT)
}
detailed_route {*}$route_options

# Check antennas, which the kit's technology LEF may leave without rules
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
set antenna_nets [check_antennas -report_file $::env(RESULTS_DIR)/reports/8_route.antenna.rpt]
puts "8_route: $antenna_rules layers with antenna rules, $antenna_nets nets over them"

# Repair timing on extracted wires where the route lost it
source $::env(ROUTED_REPAIR_HOOK)
extract_routed

# Pick the port budgets' reference pins again on the extracted wires, as sign-off does. The SDC
# was read on estimated wires, where the register nearest the mean arrival was another one.
# Extract once more, since the SDC's port loads are timed wrongly until the wires are read again.
constrain_built_tree
extract_routed
report_corner_timing 8_route_before
if {$::env(ROUTED_REPAIR_ROUNDS) > 0} {
  repair_routed 0 0 $::env(ROUTED_REPAIR_ROUNDS)
}

# Repair the level's other modes before the fill
if {[info exists ::env(SHIFT_HOLD_TCL)] && $::env(SHIFT_HOLD_TCL) ne ""} {
  source $::env(SHIFT_HOLD_TCL)
}

# Fill the rows and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count what the router's checker finds with the fill in place
set drc_report $::env(RESULTS_DIR)/reports/8_route.final_drc.rpt
detailed_route -check_only -output_drc $drc_report
puts "8_route: [count_markers $drc_report] routing markers after fill"

extract_routed
constrain_built_tree
extract_routed
report_clock_tree 8_route
report_corner_timing 8_route
save_stage 8_route
save_stage final
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS_DIR)/final.v
