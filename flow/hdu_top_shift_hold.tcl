# Top hold repair in shift mode

# Time the routed top in both modes. The shift constraints budget every input from the mean
# scan_clk arrival, while the register file's clock comes about 50 ps later through the
# divider's gate, so the AXI4-Lite inputs have less hold room than in mission mode. Mission
# mode stays timed beside it, so that no hold buffer takes setup slack from it.
set_mode func
constrain_built_tree
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
extract_routed
report_corner_timing 8_route_shift_before

# Aim past zero by the shift hold margin, since the flat view counts the mean arrival over the
# tiles' registers too and so moves the port budgets earlier than the top alone sees them
repair_routed_hold $::env(SHIFT_HOLD_MARGIN) $::env(SHIFT_HOLD_ROUNDS)
report_corner_timing 8_route_shift

# Give later commands the mission mode again
set_mode func
