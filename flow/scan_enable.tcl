# Scan enable tree

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/5_scan_stitch.odb
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
set fanout $::env(SCAN_EN_MAX_FANOUT)

# Return the centre of a box in microns
proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Return the output pin of a cell
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Add a buffer for loads given as {iterm x y}, centred on them unless a place is given, and
# return its input as a load of the level above
proc add_buffer {name loads {x {}} {y {}}} {
  global db block dbu
  set master [$db findMaster $::env(SCAN_EN_BUFFER)]
  if {$x eq ""} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  # Name the net apart from the buffer, since a netlist cannot give a cell and a wire one name
  set net [odb::dbNet_create $block ${name}_net]
  [output_pin $inst] connect $net
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  lappend ::tree_buffers $inst
  dict set ::intended $name [list $x $y]
  return [list [$inst findITerm A] $x $y]
}

# Cut loads into groups of at most the fanout, in the order given
proc split_loads {loads limit} {
  set count [expr {int(ceil([llength $loads] / double($limit)))}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    lappend groups [lrange $loads [expr {$index * [llength $loads] / $count}] \
      [expr {($index + 1) * [llength $loads] / $count - 1}]]
  }
  return $groups
}

# Collect the pins behind the buffers that the scan stitch left on scan_en
set sinks {}
set old_buffers {}
set nets [list [$port getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[output_pin $inst] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
puts "5_scan_enable: [llength $sinks] pins behind [llength $old_buffers] buffers"

# Remove the old buffers and their nets, the port buffer included
foreach inst $old_buffers {
  set net [[output_pin $inst] getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
}

# Find the strip between the tile rows
set strip_bottom 0
set strip_top 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_top [expr {min($strip_top, [$box yMin] / double($dbu))}]
  } else {
    set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu))}]
  }
}
set centre_y [expr {($strip_bottom + $strip_top) / 2}]

# Give each tile its own buffer beside its pin, and sort the other pins into row segments
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set segment_width [expr {$::env(SCAN_EN_SEGMENT_WIDTH) * $dbu}]
set segment_height [expr {$::env(SCAN_EN_SEGMENT_ROWS) * $row_height}]
set tree_buffers {}
set intended [dict create]
set leaves {}
set segments [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [box_centre [$iterm getBBox]] x y
  if {[[$inst getMaster] isBlock]} {
    $iterm disconnect
    set edge_y [expr {$y > $centre_y ? $y - 1 : $y + 1}]
    lappend leaves [add_buffer scan_en_[$inst getName] [list [list $iterm $x $edge_y]]]
    continue
  }
  set column [expr {int($x * $dbu / $segment_width)}]
  set row [expr {int($y * $dbu / $segment_height)}]
  dict lappend segments $column,$row [list $iterm $x $y]
}

# Drive each segment's pins from one buffer, or from several where they exceed the fanout
set leaf_count 0
dict for {key members} $segments {
  foreach group [split_loads [lsort -real -index 1 $members] $fanout] {
    foreach member $group {
      [lindex $member 0] disconnect
    }
    lappend leaves [add_buffer scan_en_leaf_$leaf_count $group]
    incr leaf_count
  }
}
puts [format "5_scan_enable: strip %.2f to %.2f um, %d tile buffers, %d segment buffers in %d segments" \
  $strip_bottom $strip_top [expr {[llength $leaves] - $leaf_count}] $leaf_count [dict size $segments]]

# Cut the strip into trunk sections from the west pin to the last leaf
lassign [box_centre [$port getBBox]] pin_x pin_y
set spacing $::env(SCAN_EN_TRUNK_SPACING)
set east [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
set sections [expr {max(1, int(ceil(($east - $pin_x) / $spacing)))}]
set section_loads [dict create]
foreach leaf $leaves {
  set section [expr {min($sections - 1, int(([lindex $leaf 1] - $pin_x) / $spacing))}]
  dict lappend section_loads $section $leaf
}

# Halve a group of loads across its longer side until each half fits one net, and return
# the loads for the buffer above: the group itself, or a branch buffer for each half
proc branch {name loads} {
  global fanout
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < $fanout && max($width, $height) <= $::env(SCAN_EN_BRANCH_SPAN)} {
    return $loads
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set branches {}
  foreach side {0 1} part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
    lappend branches [add_buffer ${name}_$side [branch ${name}_$side $part]]
  }
  return $branches
}

# Branch each section's leaves until its trunk buffer can take them beside the next one
set trunk_loads [dict create]
for {set section 0} {$section < $sections} {incr section} {
  set loads [expr {[dict exists $section_loads $section] ? [dict get $section_loads $section] : {}}]
  if {[llength $loads] > 0} {
    set loads [branch scan_en_branch_$section $loads]
  }
  dict set trunk_loads $section $loads
}

# Run the trunk along the strip centre from east to west, each buffer taking the one east of it
set next {}
for {set section [expr {$sections - 1}]} {$section >= 0} {incr section -1} {
  set x [expr {$pin_x + ($section + 0.5) * $spacing}]
  set loads [concat [dict get $trunk_loads $section] $next]
  set next [list [add_buffer scan_en_trunk_$section $loads $x $centre_y]]
}

# Drive the trunk from a buffer at the pin
set root [add_buffer scan_en_root $next $pin_x $pin_y]
[lindex $root 0] connect [$port getNet]
puts [format "5_scan_enable: %d trunk buffers %.0f um apart from (%.2f %.2f), %d buffers in all" \
  $sections $spacing $pin_x $pin_y [llength $tree_buffers]]

# Legalize the new buffers among the placed cells
detailed_placement
set moved 0
set farthest {0 ""}
foreach inst $tree_buffers {
  lassign [dict get $intended [$inst getName]] x y
  lassign [box_centre [$inst getBBox]] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$distance > 5} {
    incr moved
  }
  if {$distance > [lindex $farthest 0]} {
    set farthest [list $distance [$inst getName]]
  }
}
puts [format "5_scan_enable: %d buffers legalized more than 5 um away, farthest %s by %.1f um" \
  $moved [lindex $farthest 1] [lindex $farthest 0]]

# Time scan_en as a signal while sizing. Both modes hold it by case analysis, under which the
# timer gives a held net neither wires nor the slew of its driver, so repair never sees it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Return the worst slew at the loads of a net, in ps
proc worst_slew {net_name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Size each buffer, from the leaves up, to the smallest that keeps its loads under the target
set target $::env(SCAN_EN_MAX_SLEW)
set sizes $::env(SCAN_EN_BUFFERS)
set sized [dict create]
foreach inst $tree_buffers {
  set net_name [[[output_pin $inst] getNet] getName]
  foreach size $sizes {
    $inst swapMaster [$db findMaster $size]
    if {[worst_slew $net_name] <= $target} {
      break
    }
  }
  dict incr sized $size
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "5_scan_enable: sizes [join [lmap {size count} $sized {format "%s %d" $size $count}] {, }]"

# Report the slew and fanout over the whole tree
set tree_nets [concat [list [$port getNet]] [lmap inst $tree_buffers {[output_pin $inst] getNet}]]
set worst 0
set worst_net ""
set widest 0
set over 0
foreach net $tree_nets {
  set slew [worst_slew [$net getName]]
  if {$slew > $worst} {
    set worst $slew
    set worst_net [$net getName]
  }
  if {$slew > $target} {
    incr over
  }
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
puts [format "5_scan_enable: worst slew %.1f ps on %s, %d nets over %.0f ps, widest net %d loads" \
  $worst $worst_net $over $target $widest]
if {$over > 0 || $widest > $fanout} {
  error "scan_en tree misses its slew target or fanout"
}

# Keep later repairs from resizing, moving into new clusters or buffering the tree
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach inst $tree_buffers {
  $inst setDoNotTouch 1
}

save_stage 5_scan_enable
write_verilog $::env(RESULTS_DIR)/5_scan_enable.v
