# Tile floorplan

source flow/load.tcl
source flow/pins.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area with every flop counted as its scan twin
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QNx([0-9])} [$master getName] {SDF\1x\2} twin_name]} {
    set master [$db findMaster $twin_name]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cells %d, flops %d, cell area after scan swap %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area]

# Size the core on whole rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set margin $::env(CORE_MARGIN)
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $rows $sites $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Insert taps and endcaps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# Fix the clock at the middle of the north edge
set vertical_layers $::env(PIN_LAYERS_VERTICAL)
place_pin -pin_name $::env(PIN_CLOCK) -layer [lindex $vertical_layers end] \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Spread the core ports along the south edge, core 0 at the west end
set cores [dict size [ports_by_core $::env(PIN_SOUTH) 4]]
set span [expr {$die_width / $cores}]
dict for {core names} [ports_by_core $::env(PIN_SOUTH) 4] {
  set begin [expr {$core * $span + $::env(PIN_CORNER_AVOIDANCE)}]
  set end [expr {($core + 1) * $span - $::env(PIN_CORNER_AVOIDANCE)}]
  set_io_pin_constraint -pin_names $names -region bottom:$begin-$end
}

# Put the strip ports on the north edge and scan on the west edge
set north [ports_matching $::env(PIN_NORTH)]
set west [ports_matching $::env(PIN_WEST)]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $vertical_layers \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE)

save_stage 1_floorplan
