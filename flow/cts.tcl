# Clock tree

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/$::env(PLACED_STAGE).odb
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Build the level's own trunk, which names the nets left to the tree builder
set clock_nets {}
if {$::env(CLOCK_TRUNK_TCL) ne ""} {
  source $::env(CLOCK_TRUNK_TCL)
}

# Build the tree at the slow corner
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)]
if {[llength $clock_nets] > 0} {
  lappend tree_options -clk_nets $clock_nets
}
clock_tree_synthesis {*}$tree_options

# Spread the clock buffers of hot mesh cells before the timing repair, where the level asks for it
set hotspots [expr {[info exists ::env(HOTSPOT_TCL)] && $::env(HOTSPOT_TCL) ne ""}]
if {$hotspots} {
  source $::env(HOTSPOT_TCL)
  set_virus_activity 6_cts
  estimate_parasitics -placement
  spread_clock_buffers 6_cts [hot_mesh_cells 6_cts_spread]
}

# Time against the tree and balance the level's own trunk
constrain_built_tree
estimate_parasitics -placement
if {$::env(CLOCK_BALANCE_TCL) ne ""} {
  source $::env(CLOCK_BALANCE_TCL)

  # Read the constraints again, since the balance moves the registers' mean arrival
  constrain_built_tree
}
report_clock_tree 6_cts_tree
report_corner_timing 6_cts_tree

# Repair limits, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 {*}[pin_swap_option]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_OPTIONS) \
  -warn_on_max_buffer_count
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

detailed_placement
check_placement -verbose

# Strap the mesh cells that are still hot
if {$hotspots} {
  set_virus_activity 6_cts
  add_hot_straps 6_cts [hot_mesh_cells 6_cts_straps]
  hot_mesh_cells 6_cts_repaired
}

estimate_parasitics -placement
report_clock_tree 6_cts
report_corner_timing 6_cts
save_stage 6_cts
