# Top clock trunk and H-tree

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm $::env(PIN_CLOCK)]
set clock_net [$clock_port getNet]

# Return the centre of a box in microns
proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Add a clock buffer centred at x y on a driving net, and return its output net
proc add_clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Return the nets that clock gates drive below a net, through gates in series
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated != "NULL"} {
      lappend found $gated {*}[gated_nets $gated]
    }
  }
  return $found
}

# Add a tap for a group's plain registers and one for its clock gates, each at the
# mean place of its sinks, and return the nets that the tree builder is to work from
proc add_taps {sinks column side input} {
  if {![dict exists $sinks $column,$side]} {
    return {}
  }
  set groups [dict create tap {} gates {}]
  foreach member [dict get $sinks $column,$side] {
    set master [[[[lindex $member 0] getInst] getMaster] getName]
    dict lappend groups [expr {[string match ICG* $master] ? "gates" : "tap"}] $member
  }
  set nets {}
  dict for {kind members} $groups {
    if {[llength $members] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set tap_net [add_clock_buffer clock_${kind}_${column}_$side $::env(TAP_BUFFER) $x $y $input]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend nets $tap_net {*}[gated_nets $tap_net]
    puts [format "trunk: %s %s %s at (%.1f %.1f) with %d sinks" $kind $column $side $x $y [llength $members]]
  }
  return $nets
}

# Find the tiles' clock pins and the strip between the rows
set tile_pins {}
set strip_bottom 0
set strip_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hdu_tile"} {
    continue
  }
  set iterm [$inst findITerm $::env(PIN_CLOCK)]
  lassign [box_centre [$iterm getBBox]] x y
  lappend tile_pins [list $iterm $x $y]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_top [expr {min($strip_top, [$box yMin] / double($dbu))}]
  } else {
    set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu))}]
  }
}
set centre_y [expr {($strip_bottom + $strip_top) / 2}]
set columns [lsort -real -unique [lmap pin $tile_pins {lindex $pin 1}]]
if {[llength $tile_pins] != 8 || [llength $columns] != 4} {
  error "expected 8 tile clock pins in 4 columns, found [llength $tile_pins] in [llength $columns]"
}
puts [format "trunk: strip %.2f to %.2f um, tile clock columns %s" $strip_bottom $strip_top $columns]

# Sort the top's clock sinks into the eight octants, by column and side of the strip centre.
# Sinks in the east band, beyond the last tile column, form a fifth column of their own, so
# that its registers are not reached from a tap in the strip.
set tiles_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hdu_tile"} {
    set tiles_east [expr {max($tiles_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "hdu_tile" || ![$iterm isInputSignal]} {
    continue
  }
  lassign [box_centre [$inst getBBox]] x y
  set column 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $column])} {
      set column $index
    }
  }
  if {$x > $tiles_east} {
    set column east
  }
  set side [expr {$y >= $centre_y ? "north" : "south"}]
  dict lappend sinks $column,$side [list $iterm $x $y]
}

# Run the trunk from the corner pin up the west band and along the strip centre to the root
lassign [box_centre [$clock_port getBBox]] pin_x pin_y
set band_x [expr {$::env(WEST_BAND) / 2.0}]
set root_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set rise [expr {$centre_y - $pin_y}]
set length [expr {$rise + $root_x - $band_x}]
set segments [expr {int(ceil($length / $::env(TRUNK_SPACING)))}]
set net $clock_net
for {set index 0} {$index <= $segments} {incr index} {
  set way [expr {$length * $index / $segments}]
  if {$way <= $rise} {
    set x $band_x
    set y [expr {$pin_y + $way}]
  } else {
    set x [expr {$band_x + $way - $rise}]
    set y $centre_y
  }
  set net [add_clock_buffer clock_trunk_$index $::env(TRUNK_BUFFER) $x $y $net]
}
set root_net $net
puts [format "trunk: %d buffers over %.1f um from (%.2f %.2f) to the root at (%.2f %.2f)" \
  [expr {$segments + 1}] $length $pin_x $pin_y $root_x $centre_y]

# Branch the H-tree to the column pairs, then to each column
set clock_nets {}
set tile_nets {}
foreach half {0 1} {
  set pair [lrange $columns [expr {2 * $half}] [expr {2 * $half + 1}]]
  set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set half_net [add_clock_buffer clock_half_$half $::env(TRUNK_BUFFER) $half_x $centre_y $root_net]
  foreach column_x $pair {
    set column [lsearch -real $columns $column_x]
    set column_net [add_clock_buffer clock_column_$column $::env(TRUNK_BUFFER) $column_x $centre_y $half_net]

    # Feed each tile's clock pin from a buffer at the strip edge beside it
    foreach pin $tile_pins {
      lassign $pin iterm x y
      if {$x != $column_x} {
        continue
      }
      set side [expr {$y >= $centre_y ? "north" : "south"}]
      set edge_y [expr {$side eq "north" ? $y - 2 : $y + 2}]
      set tile_net [add_clock_buffer clock_tile_${column}_$side $::env(TILE_CLOCK_BUFFER) $x $edge_y $column_net]
      $iterm disconnect
      $iterm connect $tile_net
      lappend tile_nets $tile_net
    }

    # Feed each octant's plain registers from one tap and its clock gates from another,
    # so that the registers behind each gate can be balanced on their own
    foreach side {north south} {
      lappend clock_nets {*}[add_taps $sinks $column $side $column_net]
    }
  }
}

# Feed the east band from a column buffer of its own on the eastern half's branch
set east_x [expr {($tiles_east + [[$block getDieArea] xMax] / double($dbu)) / 2}]
set east_net [add_clock_buffer clock_column_east $::env(TRUNK_BUFFER) $east_x $centre_y $half_net]
foreach side {north south} {
  lappend clock_nets {*}[add_taps $sinks east $side $east_net]
}

# Route the trunk at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|half|column)_} [$net getName]] || [$net getName] eq [$clock_net getName]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
global_connect
