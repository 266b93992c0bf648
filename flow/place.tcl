# Global placement

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/3_scan_swap.odb
set_dont_use $::env(DONT_USE_CELLS)

# Place for routability, and for timing where the level asks for it, around the pins
# that the floorplan fixed. The placer drops both aims under -skip_io, so it is not given.
set place_options [list -routability_driven -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend place_options -timing_driven
}
global_placement {*}$place_options \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Release the level's guiding regions now that their cells are placed. Legalization
# keeps every cell that is not a member out of a region, and the buffers of later
# repairs join none, so a region left in place pushes them to its edge.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

report_stage_timing 4_place
save_stage 4_place
