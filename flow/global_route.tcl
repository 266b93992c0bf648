# Global route and repair on its parasitics

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/6_cts.odb 0
constrain_built_tree
set_dont_use $::env(DONT_USE_CELLS)

# Route signals and the tree within the level's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(RESULTS_DIR)/reports/7_global_route.congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 50 -congestion_report_file $congestion

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
report_corner_timing 7_global_route_before
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  global_route -start_incremental
  if {$::env(GLOBAL_ROUTE_REPAIR_DESIGN)} {
    repair_design
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 {*}[pin_swap_option]
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_OPTIONS) \
    -warn_on_max_buffer_count
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  detailed_placement
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
}
check_placement -verbose

estimate_parasitics -global_routing
# Count the gcells over the derated capacity, which need not lack real tracks
set crowded [expr {[file exists $congestion] ? [count_markers $congestion] : 0}]
puts "7_global_route: $crowded gcells over the adjusted capacity"
report_clock_tree 7_global_route
report_corner_timing 7_global_route
save_stage 7_global_route
