# Power grid stage

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/1_floorplan.odb

source $::env(PDN_TCL)
pdngen

# Check the grid before any cell is placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning {*}$::env(PDN_CHECK_OPTIONS) \
    -error_file $::env(RESULTS_DIR)/reports/2_pdn_$net.rpt
}

save_stage 2_pdn
