# Top floorplan

source flow/load.tcl
source flow/pins.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Round a length to a grid
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Find the row site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Take the tile size from its abstract
set tile_master [$db findMaster hdu_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# Size the strip from the lane wires it carries
set tracks_per_um 0.0
foreach name $::env(STRIP_LAYERS) {
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [[$tech findLayer $name] getPitch]}]
}
set strip [snap [expr {$::env(STRIP_WIRES) / ($tracks_per_um * $::env(STRIP_TRACK_USE))}] $row_height]
puts [format "tile %.3f x %.3f um, %.1f tracks a um on %s, strip %.2f um" \
  $tile_width $tile_height $tracks_per_um $::env(STRIP_LAYERS) $strip]

# Outline the block
set channel $::env(TILE_CHANNEL)
set west $::env(WEST_BAND)
set edge $::env(EDGE_BAND)
set die_width [snap [expr {$west + 4 * $tile_width + 3 * $channel + $::env(EAST_BAND)}] $site_width]
set die_height [snap [expr {2 * $edge + 2 * $tile_height + $strip}] $row_height]
set margin $::env(CORE_MARGIN)
puts [format "block %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# Place the tiles, north row mirrored about the x axis
set north_y [snap [expr {$edge + $tile_height + $strip}] $row_height]
set south_y [snap $edge $row_height]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hdu_tile"} {
    continue
  }
  regexp {([0-9]+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [snap [expr {$west + $column * ($tile_width + $channel)}] $site_width]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 8} {
  error "expected 8 tiles, found [dict size $tiles]"
}

# Insert taps and endcaps, with rows cut around the tiles and dropped in the channels
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width [expr {$channel + 1}]

# Keep the channels between tiles free of cells
foreach first {0 1 2 4 5 6} {
  set left_box [[dict get $tiles $first] getBBox]
  set right_box [[dict get $tiles [expr {$first + 1}]] getBBox]
  create_blockage -region [list \
    [expr {[$left_box xMax] / double($dbu)}] [expr {[$left_box yMin] / double($dbu)}] \
    [expr {[$right_box xMin] / double($dbu)}] [expr {[$left_box yMax] / double($dbu)}]]
}

# Put the cells whose names start with a prefix into a guiding region
proc guide_cells {name prefixes x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no cells of $name start with $prefixes"
  }
  puts [format "%s: %d cells guided to (%.1f %.1f) (%.1f %.1f)" $name $members $x1 $y1 $x2 $y2]
}

# Add the logic that a group's registers or ports drive, a few levels deep, to the group.
# Synthesis gives combinational cells no module prefix, and the placer keeps every cell
# outside a group out of its region, so without this the FIFOs' selects and the return
# lanes' decode would stand at the band's edge.
proc grow_group {name ports levels} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set frontier [$group getInsts]
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set added 0
  for {set level 0} {$level < $levels} {incr level} {
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set frontier {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [$load getGroup] != "NULL" || [[$load getMaster] isBlock] \
            || [regexp {^(SDF|DFF|ICG)} [[$load getMaster] getName]]} {
          continue
        }
        $group addInst $load
        lappend frontier $load
        incr added
      }
    }
    set nets {}
  }
  puts [format "%s: %d cells of logic added, %d levels deep" $name $added $levels]
}

# Guide the allocator to the strip centre
set strip_bottom [expr {[[[dict get $tiles 4] getBBox] yMax] / double($dbu)}]
set strip_top [expr {[[[dict get $tiles 0] getBBox] yMin] / double($dbu)}]
set tiles_left [expr {[[[dict get $tiles 0] getBBox] xMin] / double($dbu)}]
set tiles_right [expr {[[[dict get $tiles 3] getBBox] xMax] / double($dbu)}]
set centre_x [expr {($tiles_left + $tiles_right) / 2}]
set centre_y [expr {($strip_bottom + $strip_top) / 2}]
lassign $::env(ALLOCATOR_REGION) region_width region_height
guide_cells allocator $::env(ALLOCATOR_CELLS) \
  [expr {$centre_x - $region_width / 2}] [expr {$centre_y - $region_height / 2}] \
  [expr {$centre_x + $region_width / 2}] [expr {$centre_y + $region_height / 2}]

# Guide each column register to the strip edge beside its tile
set depth $::env(COLUMN_REGION_DEPTH)
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  if {$index < 4} {
    set y1 [expr {$strip_top - $halo - $depth}]
    set y2 [expr {$strip_top - $halo}]
  } else {
    set y1 [expr {$strip_bottom + $halo}]
    set y2 [expr {$strip_bottom + $halo + $depth}]
  }
  guide_cells column$index [list [format $::env(COLUMN_CELLS) $index]] $x1 $y1 $x2 $y2
}

# Guide the output FIFOs and return lanes into the east band, beside the accelerator pins
# that their head and response registers serve
set core_box [$block getCoreArea]
guide_cells east_end [split $::env(EAST_CELLS)] [expr {$tiles_right + $halo}] \
  [expr {[$core_box yMin] / double($dbu)}] [expr {[$core_box xMax] / double($dbu)}] \
  [expr {[$core_box yMax] / double($dbu)}]
set accelerator_inputs {}
foreach name [ports_matching $::env(PIN_ACCELERATOR)] {
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    lappend accelerator_inputs $name
  }
}
grow_group east_end $accelerator_inputs $::env(EAST_LOGIC_LEVELS)

# Fix the clock at the southwest corner and the reset beside it
set horizontal_layers $::env(PIN_LAYERS_HORIZONTAL)
set vertical_layers $::env(PIN_LAYERS_VERTICAL)
place_pin -pin_name $::env(PIN_CLOCK) -layer [lindex $horizontal_layers 0] \
  -location [list 0 2] -force_to_die_boundary
place_pin -pin_name $::env(PIN_RESET) -layer [lindex $horizontal_layers 0] \
  -location [list 0 5] -force_to_die_boundary

# Core ports above the north tiles and below the south tiles, in core order
set span [expr {$tile_width / 4}]
dict for {core names} [ports_by_core $::env(PIN_CORES) 32] {
  set tile [expr {$core / 4}]
  set tile_x [expr {[[[dict get $tiles $tile] getBBox] xMin] / double($dbu)}]
  set x [expr {$tile_x + ($core % 4) * $span}]
  set side [expr {$tile < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names $names \
    -region $side:[expr {$x + $::env(PIN_CORNER_AVOIDANCE)}]-[expr {$x + $span - $::env(PIN_CORNER_AVOIDANCE)}]
}

# Accelerator ports east, each port's in a third of the edge from north to south, so that
# its FIFO's select and load trees stay short. The AXI4-Lite ports share the middle third.
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set third [expr {([$core_box yMax] - [$core_box yMin]) / 3.0 / $dbu}]
dict for {port names} [ports_by_core $::env(PIN_ACCELERATOR) $::env(ACCELERATOR_PORTS)] {
  set top [expr {$core_bottom + (3 - $port) * $third - $::env(PIN_CORNER_AVOIDANCE)}]
  set bottom [expr {$core_bottom + (2 - $port) * $third + $::env(PIN_CORNER_AVOIDANCE)}]
  set_io_pin_constraint -pin_names $names -region right:$bottom-$top
}
set_io_pin_constraint -pin_names [ports_matching $::env(PIN_REGISTERS)] \
  -region right:[expr {$core_bottom + $third}]-[expr {$core_bottom + 2 * $third}]

# Scan ports west beside the strip
set_io_pin_constraint -pin_names [ports_matching $::env(PIN_WEST)] \
  -region left:$strip_bottom-$strip_top
place_pins -hor_layers $horizontal_layers -ver_layers $vertical_layers \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE)

# Put the east and west pins back where the released top has them, since the placer's
# choice follows the netlist and a chip routed to the block expects them unchanged
if {$::env(PIN_POSITIONS) ne ""} {
  source $::env(PIN_POSITIONS)
  set tech [ord::get_db_tech]
  foreach pin $released_pins {
    lassign $pin name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
  puts "pins: [llength $released_pins] pins put back from $::env(PIN_POSITIONS)"
}

save_stage 1_floorplan
