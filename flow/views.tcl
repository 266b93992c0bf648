# Block views

source flow/load.tcl
read_db $::env(RESULTS_DIR)/5_scan_stitch.odb
read_sdc $::env(RESULTS_DIR)/views.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name \
  $::env(RESULTS_DIR)/${name}_$corner.lib
puts "wrote ${name}_$corner.lib"

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
  puts "wrote $name.lef"
}
