# Top hot-spot repair

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set nets {VDD VSS}

# Find the hot regions: each tile, over its M6 supply pins, and the east band
set regions {}
set tiles_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(HOTSPOT_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  lappend regions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set tiles_east [expr {max($tiles_east, [$box xMax])}]
}
if {[llength $regions] == 0} {
  error "hotspot: no instance of $::env(HOTSPOT_MACRO)"
}
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
lappend regions [list east_band [expr {$tiles_east + $halo}] [$core yMin] [$core xMax] [$core yMax]]

# Collect the grid's straps, where its vias stand and the largest via of each layer pair
# Straps are {net low high from to}: low and high across the strap, from and to along it.
set straps [dict create]
set via_template [dict create]
set via_places [dict create]
foreach net $nets {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
        set pair "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
        set box [$via getBBox]
        set area [expr {double([$box dx]) * [$box dy]}]
        if {![dict exists $via_template $pair] || $area > [lindex [dict get $via_template $pair] 1]} {
          dict set via_template $pair [list $via $area]
        }
        lassign [$sbox getViaXY] x y
        dict lappend via_places "$net $pair" [list $x $y]
        continue
      }
      if {[$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {[[$sbox getTechLayer] getDirection] eq "VERTICAL"} {
        dict lappend straps $layer [list $net [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      } else {
        dict lappend straps $layer [list $net [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
foreach pair {{M6 M7} {M7 M8} {M8 M9}} {
  if {![dict exists $via_template $pair]} {
    error "hotspot: the grid has no $pair via to copy"
  }
}

# Return the straps of a layer that cross a region, sorted across
proc straps_in {layer low_across high_across low_along high_along} {
  set found {}
  foreach strap [dict get $::straps $layer] {
    lassign $strap net low high from to
    set centre [expr {($low + $high) / 2}]
    if {$centre >= $low_across && $centre <= $high_across && $from < $high_along && $to > $low_along} {
      lappend found $strap
    }
  }
  return [lsort -integer -index 1 $found]
}

# Return a copy of a layer pair's via with fewer cuts across a narrower strap
# of one of its layers, centred on it
proc fitted_via {pair layer width} {
  set template [lindex [dict get $::via_template $pair] 0]
  set params [$template getViaParams]
  set vertical [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"}]
  set top [expr {$layer eq [lindex $pair 1]}]
  set axis [expr {$vertical ? "X" : "Y"}]
  set side [expr {$top ? "Top" : "Bottom"}]
  set cut [$params get${axis}CutSize]
  set spacing [$params get${axis}CutSpacing]
  set enclosure [$params get${axis}${side}Enclosure]
  set cuts [expr {($width - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  if {$cuts < 1} {
    error "hotspot: no $pair via fits a $layer strap $width wide"
  }
  if {$cuts == [expr {$vertical ? [$params getNumCutCols] : [$params getNumCutRows]}]} {
    return $template
  }
  set name "hotspot_[$template getName]_$cuts"
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  if {$vertical} {
    $params setNumCutCols $cuts
  } else {
    $params setNumCutRows $cuts
  }
  $params set${axis}${side}Enclosure [expr {($width - $cuts * $cut - ($cuts - 1) * $spacing) / 2}]
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}

# Add a strap in each gap between two straps of a layer, of the first one's net
# A new strap is as wide as its neighbours where the gap allows the wide-metal
# spacing on both sides, and narrower where it does not.
proc add_straps {layer region} {
  lassign $region name x1 y1 x2 y2
  set vertical [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"}]
  lassign [expr {$vertical ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] low_across high_across from to
  set existing [straps_in $layer $low_across $high_across $from $to]
  set tech_layer [$::tech findLayer $layer]
  set added {}
  foreach first [lrange $existing 0 end-1] second [lrange $existing 1 end] {
    lassign $first net low high
    set gap_low $high
    set gap_high [lindex $second 1]
    set spacing [$tech_layer getSpacing [expr {$high - $low}] [expr {$to - $from}]]
    set width [expr {min($high - $low, ($gap_high - $gap_low - 2 * $spacing) / 4 * 4)}]
    if {$width < 2 * [$tech_layer getWidth]} {
      continue
    }
    set centre [expr {(($gap_low + $gap_high) / 2) / 2 * 2}]
    set new_low [expr {$centre - $width / 2}]
    set strap [list $net $new_low [expr {$new_low + $width}] $from $to]
    set swire [dict get $::repair_wires $net]
    if {$vertical} {
      odb::dbSBox_create $swire [$::tech findLayer $layer] $new_low $from [expr {$new_low + $width}] $to STRIPE
    } else {
      odb::dbSBox_create $swire [$::tech findLayer $layer] $from $new_low $to [expr {$new_low + $width}] STRIPE
    }
    lappend added $strap
  }
  dict lappend ::straps $layer {*}$added
  return $added
}

# Add a via of a layer pair where a vertical and a horizontal strap of one net cross
proc add_via {pair net x y via} {
  set key "$net $x $y $pair"
  if {[dict exists $::vias_made $key]} {
    return 0
  }
  dict set ::vias_made $key 1
  odb::dbSBox_create [dict get $::repair_wires $net] $via $x $y STRIPE
  return 1
}

# Keep the repair's shapes in wires of their own
set repair_wires [dict create]
foreach net $nets {
  dict set repair_wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set vias_made [dict create]

foreach region $regions {
  lassign $region name x1 y1 x2 y2

  # Add M7 straps and join them to the M6 below, where the grid already joins M6
  set new_m7 [add_straps M7 $region]
  set m6_vias 0
  foreach strap $new_m7 {
    lassign $strap net low high from to
    set x [expr {($low + $high) / 2}]
    set rows {}
    foreach place [dict get $via_places "$net M6 M7"] {
      lassign $place via_x via_y
      if {$via_x >= $x1 && $via_x <= $x2 && $via_y >= $from && $via_y <= $to} {
        lappend rows $via_y
      }
    }
    set via [fitted_via {M6 M7} M7 [expr {$high - $low}]]
    foreach y [lsort -unique -integer $rows] {
      incr m6_vias [add_via {M6 M7} $net $x $y $via]
    }
  }

  # Add M8 straps and join them to every M7 and M9 strap of their net that they cross
  set new_m8 [add_straps M8 $region]
  set m7_vias 0
  set m9_vias 0
  foreach strap [straps_in M8 $y1 $y2 $x1 $x2] {
    lassign $strap net low high from to
    set y [expr {($low + $high) / 2}]
    foreach layer {M7 M9} pair {{M7 M8} {M8 M9}} {
      foreach cross [straps_in $layer [expr {max($x1, $from)}] [expr {min($x2, $to)}] $low $high] {
        lassign $cross cross_net cross_low cross_high

        # Skip crossings of two original straps, which the grid has joined already
        if {$cross_net ne $net || ($strap ni $new_m8 && $cross ni $new_m7)} {
          continue
        }
        set via [fitted_via $pair M8 [expr {$high - $low}]]
        set count [add_via $pair $net [expr {($cross_low + $cross_high) / 2}] $y $via]
        if {$layer eq "M7"} {
          incr m7_vias $count
        } else {
          incr m9_vias $count
        }
      }
    }
  }
  puts [format "hotspot: %s (%.1f %.1f) to (%.1f %.1f) um, %d M7 and %d M8 straps, %d M6, %d M7 and %d M9 vias added" \
    $name [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
    [llength $new_m7] [llength $new_m8] $m6_vias $m7_vias $m9_vias]
}

# Find the clock buffers that stand in clusters
# The balance delays and the taps' first buffers are placed on top of each other,
# so their current goes through the same few rail vias.
set radius [expr {$::env(HOTSPOT_CLOCK_RADIUS) * $dbu}]
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend clock_cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set clustered {}
foreach cell $clock_cells {
  lassign $cell name x y
  set neighbours -1
  foreach other $clock_cells {
    if {abs([lindex $other 1] - $x) < $radius && abs([lindex $other 2] - $y) < $radius} {
      incr neighbours
    }
  }
  if {$neighbours > $::env(HOTSPOT_CLOCK_NEIGHBOURS)} {
    lappend clustered $name
  }
}

# Pad them, so that legalization moves them apart
set padding $::env(HOTSPOT_CLOCK_PADDING)
if {[llength $clustered] > 0} {
  set_placement_padding -instances [get_cells $clustered] -left $padding -right $padding
}
puts [format "hotspot: %d of %d clock buffers have more than %d others within %.1f um, padded by %d sites" \
  [llength $clustered] [llength $clock_cells] $::env(HOTSPOT_CLOCK_NEIGHBOURS) $::env(HOTSPOT_CLOCK_RADIUS) $padding]
