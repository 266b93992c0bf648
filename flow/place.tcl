# Global placement

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/3_scan_swap.odb
set_dont_use $::env(DONT_USE_CELLS)

# Place for timing and routability around the fixed pins
global_placement -timing_driven -routability_driven -skip_io \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

report_stage_timing 4_place
save_stage 4_place
