# Supply hot-spot repair

# Set the activity of the power-virus load
# Every clock gate is held open, the buffer chains behind the data ports (port and hold buffers)
# toggle at the port rate and every other pin off the clock nets at the plain rate. The rates
# are set pin by pin because a global rate would override those of the chains and the clocks.
proc set_virus_activity {stage} {

  # Collect the buffer chains behind the data ports that switch
  set chain_cells [dict create]
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set quiet 0
    foreach pattern $::env(HOTSPOT_QUIET_PORTS) {
      if {[string match $pattern [$port getName]]} {
        set quiet 1
      }
    }
    if {$quiet} {
      continue
    }
    set nets [list $net]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $chain_cells [$inst getName]]} {
          continue
        }
        dict set chain_cells [$inst getName] 1
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }

  # Leave the clock nets at the clock's own rate
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
    }
  }

  # Set the rates, with every clock gate open
  set chain_pins [get_pins -of_objects [get_cells [dict keys $chain_cells]]]
  set clock_pins [get_pins -of_objects [get_nets $clock_nets]]
  set_power_activity -pins [delete_from_list [get_pins -of_objects [get_cells *]] [concat $chain_pins $clock_pins]] \
    -activity $::env(HOTSPOT_ACTIVITY)
  set_power_activity -pins $chain_pins -activity $::env(HOTSPOT_PORT_ACTIVITY)
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates] > 0} {
    set_power_activity -pins [get_pins -of_objects $gates -filter "name == ENA"] -activity 0 -duty 1
  }
  puts "$stage: [dict size $chain_cells] port and hold buffers at activity $::env(HOTSPOT_PORT_ACTIVITY)"
}

# Return the strap centres of a net on a layer, sorted across the straps
proc strap_centres {net layer} {
  set centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

# Return the index of the interval of a sorted list that holds a value
proc interval_of {bounds value} {
  set index 0
  foreach bound $bounds {
    if {$value < $bound} {
      break
    }
    incr index
  }
  return $index
}

# Write a source every HOTSPOT_SOURCE_PITCH um along the net's pins, where the parent feeds it
proc write_pin_sources {net path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set volts [expr {[$net getSigType] eq "POWER" ? $::env(HOTSPOT_SUPPLY) : 0}]
  set step [expr {$::env(HOTSPOT_SOURCE_PITCH) * $dbu}]
  set handle [open $path w]
  set count 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set size [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
        set horizontal [expr {[$box getDX] >= [$box getDY]}]
        set length [expr {$horizontal ? [$box getDX] : [$box getDY]}]
        set points [expr {max(1, int($length / $step))}]
        for {set index 0} {$index < $points} {incr index} {
          set along [expr {($index + 0.5) * $length / $points}]
          set x [expr {$horizontal ? [$box xMin] + $along : ([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2.0 : [$box yMin] + $along}]
          puts $handle [format "%.3f, %.3f, %.3f, %s" [expr {$x / $dbu}] [expr {$y / $dbu}] $size $volts]
          incr count
        }
      }
    }
  }
  close $handle
  if {$count == 0} {
    error "hotspots: net [$net getName] has no pins to feed it"
  }
}

# Find the mesh cells whose estimated drop on either rail reaches HOTSPOT_DROP_PCT of the supply
# A mesh cell is the space between two neighbouring strap pairs on M5 (columns) and M6 (rows),
# with the core edge as the outer bound. Returns {column row drop_mV} for each hot cell.
proc hot_mesh_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns [pair_centres M5]
  set rows [pair_centres M6]
  set_pdnsim_net_voltage -net VDD -voltage $::env(HOTSPOT_SUPPLY)
  set_pdnsim_net_voltage -net VSS -voltage 0

  set hot [dict create]
  foreach net {VDD VSS} {
    set voltages $::env(RESULTS_DIR)/reports/$stage.ir_$net.csv
    set sources $::env(RESULTS_DIR)/reports/$stage.sources_$net.txt
    write_pin_sources [$block findNet $net] $sources
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

    # Take the worst drop of each mesh cell
    set worst [dict create]
    set handle [open $voltages]
    gets $handle header
    if {[lindex [split $header ,] end] ne "Voltage"} {
      error "hotspots: unexpected header in $voltages: $header"
    }
    while {[gets $handle line] >= 0} {
      lassign [lrange [split $line ,] end-2 end] x y volts
      if {![string is double -strict $volts] || ![string is double -strict $y]} {
        error "hotspots: unparsed line in $voltages: $line"
      }
      set drop [expr {$net eq "VDD" ? $::env(HOTSPOT_SUPPLY) - $volts : $volts}]
      set key [list [interval_of $columns [expr {$x * $dbu}]] [interval_of $rows [expr {$y * $dbu}]]]
      if {![dict exists $worst $key] || $drop > [dict get $worst $key]} {
        dict set worst $key $drop
      }
    }
    close $handle
    if {[dict size $worst] == 0} {
      error "hotspots: no pins in $voltages"
    }

    set rail_worst [tcl::mathfunc::max {*}[dict values $worst]]
    set limit [expr {$::env(HOTSPOT_DROP_PCT) / 100.0 * $::env(HOTSPOT_SUPPLY)}]
    set count 0
    dict for {key drop} $worst {
      if {$drop >= $limit} {
        incr count
        if {![dict exists $hot $key] || [dict get $hot $key] < $drop} {
          dict set hot $key $drop
        }
      }
    }
    puts [format "%s: %s estimated worst drop %.2f mV, %d mesh cells at %.2f mV or more" \
      $stage $net [expr {$rail_worst * 1000}] $count [expr {$limit * 1000}]]
  }

  # List the hot cells with their bounds in um, worst first
  set core [$block getCoreArea]
  set cells {}
  set handle [open $::env(RESULTS_DIR)/reports/$stage.hotspots.txt w]
  puts $handle "column row x_low x_high y_low y_high drop_mV"
  foreach {key drop} [lsort -stride 2 -index 1 -real -decreasing $hot] {
    lassign $key column row
    lassign [interval_bounds $columns $column [$core xMin] [$core xMax]] x_low x_high
    lassign [interval_bounds $rows $row [$core yMin] [$core yMax]] y_low y_high
    puts $handle [format "%d %d %.3f %.3f %.3f %.3f %.3f" $column $row [expr {double($x_low) / $dbu}] \
      [expr {double($x_high) / $dbu}] [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}] [expr {$drop * 1000}]]
    lappend cells [list $column $row [expr {$drop * 1000}]]
  }
  close $handle
  return $cells
}

# Return the centres of the VDD and VSS strap pairs on a layer
proc pair_centres {layer} {
  set block [ord::get_db_block]
  set power [strap_centres [$block findNet VDD] $layer]
  set ground [strap_centres [$block findNet VSS] $layer]
  if {[llength $power] == 0 || [llength $power] != [llength $ground]} {
    error "hotspots: $layer straps of VDD and VSS do not pair up"
  }
  set centres {}
  foreach a $power b $ground {
    lappend centres [expr {($a + $b) / 2}]
  }
  return $centres
}

# Return the clock buffers and gates placed in the given mesh cells
proc clock_cells_in {cells} {
  set block [ord::get_db_block]
  set columns [pair_centres M5]
  set rows [pair_centres M6]
  set keys {}
  foreach cell $cells {
    lappend keys [lrange $cell 0 1]
  }
  set names {}
  foreach inst [$block getInsts] {
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      continue
    }
    set box [$inst getBBox]
    set key [list [interval_of $columns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [interval_of $rows [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$key in $keys} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Move the clock buffers of hot mesh cells toward their loads, and pad them for legalization
# A gated branch puts its root buffer beside its gate, and the gates of one register bank sit
# together, so their roots stack up in a few rows. Each buffer moves at most HOTSPOT_CLOCK_MOVE
# toward the centre of its loads, which spreads the stack without lengthening the branch.
proc spread_clock_buffers {stage cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(HOTSPOT_CLOCK_MOVE) * $dbu}]
  set names [clock_cells_in $cells]
  set moved {}
  set travel 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }

    # Find the centre of the buffer's loads
    set x_sum 0.0
    set y_sum 0.0
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr loads
        }
      }
    }
    if {$loads == 0} {
      continue
    }

    # Move the buffer toward it, at most the reach
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set dx [expr {$x_sum / $loads - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$y_sum / $loads - ([$box yMin] + [$box yMax]) / 2.0}]
    set length [expr {hypot($dx, $dy)}]
    set share [expr {$length > $reach ? $reach / $length : 1.0}]
    $inst setLocation [expr {int($x + $share * $dx)}] [expr {int($y + $share * $dy)}]
    set travel [expr {$travel + $share * $length / $dbu}]
    lappend moved $name
  }
  if {[llength $names] > 0} {
    set_placement_padding -instances [get_cells $names] \
      -left $::env(HOTSPOT_CLOCK_PADDING) -right $::env(HOTSPOT_CLOCK_PADDING)
  }
  puts [format "%s: %d clock cells in hot mesh cells padded by %d sites, %d buffers moved %.1f um on average toward their loads" \
    $stage [llength $names] $::env(HOTSPOT_CLOCK_PADDING) [llength $moved] \
    [expr {[llength $moved] ? $travel / [llength $moved] : 0}]]
}

# Return the bounds of an interval of the strap list, or the core edge beyond the last strap
proc interval_bounds {centres index low high} {
  set bounds [concat $low $centres $high]
  return [lrange $bounds $index [expr {$index + 1}]]
}

# Add a strap pair and its vias in the middle of each hot mesh cell
# Each new strap copies the width, the via stacks and the fill of the nearest strap of its own
# net, shifted to its new place, so the grid keeps the pattern that the power grid stage drew.
proc add_hot_straps {stage cells} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set min_interval [expr {int($::env(HOTSPOT_MIN_INTERVAL) * [$block getDbUnitsPerMicron])}]
  set columns [pair_centres M5]
  set rows [pair_centres M6]
  set straps {M5 0 M6 0}
  set stacks 0
  set made [dict create]

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set own_columns [strap_centres $net M5]
    set own_rows [strap_centres $net M6]

    # Collect the net's shapes by the strap that they sit on
    set on_column [dict create]
    set on_row [dict create]
    set m5_extent {}
    set m6_extent {}
    set m5_width 0
    set m6_width 0
    set top_via ""
    foreach box [$wire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] eq "M5"} {
          set top_via $via
          continue
        }
        if {[[$via getBottomLayer] getName] eq "M1"} {
          continue
        }
        dict lappend on_column $x [list via $via $y]
        continue
      }
      set layer [[$box getTechLayer] getName]
      switch -- [$box getWireShapeType] {
        STRIPE {
          if {$layer eq "M5"} {
            set m5_extent [list [$box yMin] [$box yMax]]
            set m5_width [$box getDX]
          } elseif {$layer eq "M6"} {
            set m6_extent [list [$box xMin] [$box xMax]]
            set m6_width [$box getDY]
          }
        }
        DRCFILL {
          dict lappend on_column $x [list fill [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        FOLLOWPIN {
          if {$layer eq "M2"} {
            dict lappend on_row rails $y
          }
        }
      }
    }
    if {$top_via eq "" || $m5_width == 0 || $m6_width == 0} {
      error "hotspots: the grid of $net_name has no M5 and M6 straps joined by vias"
    }

    foreach cell $cells {
      lassign $cell column row

      # Place the new pair in the middle of the mesh cell, with each net at its usual offset
      lassign [interval_bounds $columns $column [$core xMin] [$core xMax]] x_low x_high
      lassign [interval_bounds $rows $row [$core yMin] [$core yMax]] y_low y_high
      set reference_column [lindex $own_columns [expr {min(max($column - 1, 0), [llength $own_columns] - 1)}]]
      set reference_row [lindex $own_rows [expr {min(max($row - 1, 0), [llength $own_rows] - 1)}]]
      set column_offset [expr {$reference_column - [lindex $columns [lsearch $own_columns $reference_column]]}]
      set row_offset [expr {$reference_row - [lindex $rows [lsearch $own_rows $reference_row]]}]
      set x [expr {($x_low + $x_high) / 2 + $column_offset}]
      set y [expr {($y_low + $y_high) / 2 + $row_offset}]

      # Bound each strap by the neighbouring straps of its net, or by the ends of the grid
      lassign [interval_bounds $own_rows $row [lindex $m5_extent 0] [lindex $m5_extent 1]] m5_low m5_high
      lassign [interval_bounds $own_columns $column [lindex $m6_extent 0] [lindex $m6_extent 1]] m6_low m6_high
      if {$row > 0} {
        set m5_low [expr {$m5_low - $m6_width / 2}]
      }
      if {$row < [llength $own_rows]} {
        set m5_high [expr {$m5_high + $m6_width / 2}]
      }
      if {$column > 0} {
        set m6_low [expr {$m6_low - $m5_width / 2}]
      }
      if {$column < [llength $own_columns]} {
        set m6_high [expr {$m6_high + $m5_width / 2}]
      }

      # Draw the M5 strap with a copy of the reference strap's stacks onto the rails
      set wide_column [expr {$x_high - $x_low >= $min_interval}]
      set wide_row [expr {$y_high - $y_low >= $min_interval}]
      if {$wide_column && ![dict exists $made M5 $x $m5_low]} {
        dict set made M5 $x $m5_low 1
        odb::dbSBox_create $wire [$tech findLayer M5] [expr {$x - $m5_width / 2}] $m5_low \
          [expr {$x + $m5_width / 2}] $m5_high STRIPE
        dict incr straps M5
        set shift [expr {$x - $reference_column}]
        foreach shape [dict get $on_column $reference_column] {
          if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via shape_y
            if {$shape_y <= $m5_low || $shape_y >= $m5_high || [dict exists $made via $x $shape_y [$via getName]]} {
              continue
            }
            dict set made via $x $shape_y [$via getName] 1
            odb::dbSBox_create $wire $via $x $shape_y STRIPE
            incr stacks
          } else {
            lassign $shape kind layer x1 y1 x2 y2
            if {$y1 <= $m5_low || $y2 >= $m5_high} {
              continue
            }
            odb::dbSBox_create $wire $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 DRCFILL
          }
        }
        foreach strap_y $own_rows {
          if {$strap_y > $m5_low && $strap_y < $m5_high && ![dict exists $made top $x $strap_y]} {
            dict set made top $x $strap_y 1
            odb::dbSBox_create $wire $top_via $x $strap_y STRIPE
          }
        }
      }

      # Draw the M6 strap across the cell and join it to every M5 strap of its net that it crosses
      if {$wide_row && ![dict exists $made M6 $y $m6_low]} {
        dict set made M6 $y $m6_low 1
        odb::dbSBox_create $wire [$tech findLayer M6] $m6_low [expr {$y - $m6_width / 2}] \
          $m6_high [expr {$y + $m6_width / 2}] STRIPE
        dict incr straps M6
        set crossings $own_columns
        if {$wide_column} {
          lappend crossings $x
        }
        foreach strap_x $crossings {
          if {$strap_x > $m6_low && $strap_x < $m6_high && ![dict exists $made top $strap_x $y]} {
            dict set made top $strap_x $y 1
            odb::dbSBox_create $wire $top_via $strap_x $y STRIPE
          }
        }
      }
    }
  }
  puts [format "%s: %d M5 and %d M6 strap pieces added, %d stack vias onto the rails" $stage \
    [dict get $straps M5] [dict get $straps M6] $stacks]
}
