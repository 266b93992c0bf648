# Scan stitch by location

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/4_place.odb
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look up the net of a port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Return the net on an output pin, with a new one on an open pin
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove buffers, inverters and ties whose output now drives nothing
proc remove_dangling {insts} {
  while {[llength $insts] > 0} {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    if {![regexp {^(BUF|INV|TIE|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      } else {
        lappend inputs $net
      }
    }
    if {$used} {
      continue
    }
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Collect the scan flops with their centres, clock nets and windows along x
set window [expr {round($::env(SCAN_CLOCK_WINDOW) * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $inst $x $y $clock [expr {$x / $window}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
puts "stitching $count scan flops into $chains chains"

# Give the chains to the ports from south to north
set first $::env(SCAN_FIRST_PORT)
set ports {}
for {set index $first} {$index < $first + $chains} {incr index} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend ports [list $index [$box yMin]]
}
set ports [lsort -integer -index 1 $ports]

# Walk each band of flops in lanes, east and back, so both ends are on the west side
set lane_height [expr {$::env(SCAN_LANE_HEIGHT) * $dbu}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set bottom [lindex $band 0 2]
  set height [expr {max(1, [lindex $band end 2] - $bottom)}]
  set lanes [expr {max(2, 2 * int(round($height / (2.0 * $lane_height))))}]
  set ordered {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    foreach flop $band {
      set flop_lane [expr {min($lanes - 1, int(([lindex $flop 2] - $bottom) * $lanes / $height))}]
      if {$flop_lane == $lane} {
        lappend members $flop
      }
    }

    # Take each window's flops clock by clock, so that few links join registers on
    # different branches of the tree, whose skew would cost hold buffers. The sorts
    # are stable, so each sorts within the order of the one before.
    set direction [expr {$lane % 2 == 0 ? "-increasing" : "-decreasing"}]
    set members [lsort -integer $direction -index 1 $members]
    set members [lsort -ascii -index 3 $members]
    set members [lsort -integer $direction -index 4 $members]
    set ordered [concat $ordered $members]
  }

  # Move a synchronizer's first stage away from the chain end
  set last [llength $ordered]
  while {$last > 0} {
    incr last -1
    set name [[lindex $ordered $last 0] getName]
    set excluded 0
    foreach pattern $::env(SCAN_NO_CHAIN_END) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      break
    }
  }
  if {$last != [llength $ordered] - 1} {
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
  }

  # Connect scan_in, each QN to the next SI, and the last QN to scan_out
  set index [lindex $ports $chain 0]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  set drivers {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  remove_dangling $drivers
  puts [format "chain %d: %d flops in %d lanes, from %s to %s" $index [llength $ordered] $lanes \
    [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
}

# Buffer every port that switches, scan ports included now that the chains reach them.
# Each input then drives its logic from a buffer at its pin, and each output is driven
# by one, so that the level's timing no longer depends on the wire beyond its edge.
buffer_ports

# Keep each port's net to its buffer as it is, so that later repairs size the port
# buffers but never fold one into the logic. The clock and scan_en nets are left free
# for the tree builder and the scan_en tree.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"
      || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# Buffer scan_en, then repair and legalize
set_max_fanout $::env(SCAN_EN_MAX_FANOUT) [get_ports scan_en]
estimate_parasitics -placement
repair_design -case_ports

# Put a buffer at the scan_en pin too, which buffer_ports leaves out under case analysis
set scan_en_buffer [insert_buffer -buffer_cell $::env(SCAN_EN_BUFFER) -net [get_nets -of_objects [get_ports scan_en]] \
  -buffer_name scan_en_port -net_name scan_en_port]
set_dont_touch $scan_en_buffer
detailed_placement

# Repair setup on the placed netlist
if {$::env(REPAIR_TIMING_AT_PLACE)} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 {*}[pin_swap_option]
  detailed_placement
}
check_placement -verbose

report_stage_timing 5_scan_stitch
save_stage 5_scan_stitch
write_verilog $::env(RESULTS_DIR)/5_scan_stitch.v
