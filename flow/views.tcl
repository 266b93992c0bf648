# Block views

source flow/load.tcl
read_db $::env(RESULTS_DIR)/final.odb
source $::env(SET_RC_TCL)

# Time the routed block on its own extracted wires, with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/views.sdc
set_propagated_clock [all_clocks]
source $::env(ROUTED_REPAIR_HOOK)
extract_routed

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name \
  $::env(RESULTS_DIR)/${name}_$corner.lib
puts "views_$corner: wrote ${name}_$corner.lib"

# Report the tree's latency that the view carries
report_clock_tree views_$corner

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
  puts "views_$corner: wrote $name.lef"
}
