# Top register balance against the tiles

# Read the tile's internal clock latency from its slow timing view, as the
# mean of the shortest and longest clock tree paths at the sharpest edge
set view [open [lindex $::env(ADDITIONAL_LIBS) 0]]
set text [read $view]
close $view
set internal {}
foreach kind {min max} {
  set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[-0-9.\]+)"
  if {![regexp $pattern $text -> value]} {
    error "no ${kind}_clock_tree_path in the tile's view"
  }
  lappend internal $value
}
set tile_latency [expr {([lindex $internal 0] + [lindex $internal 1]) / 2}]
puts [format "trunk: tile internal clock latency %.1f ps from its timing view" $tile_latency]

# Return the mean of early and late clock arrival at a pin, at the slow corner
proc clock_arrival {pin} {
  set text [capture_output report_arrival -scene slow -digits 3 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Return the register clock pins below a net, through buffers, inverters and gates
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pins {*}[register_clock_pins [$output getNet]]
        }
      }
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Return the mean clock arrival at a sample of the registers below a net
proc registers_arrival {net} {
  set pins [register_clock_pins $net]
  set step [expr {max(1, [llength $pins] / 60)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set total [expr {$total + [clock_arrival [lindex $pins $index]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Return the registers' clock arrival behind a group's head pin
proc group_arrival {group} {
  lassign $group head kind
  set block [ord::get_db_block]
  lassign [split $head /] name pin
  set inst [$block findInst $name]
  if {$kind eq "tile"} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "hdu_tile"} {
        set tile_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    return [expr {[clock_arrival $tile_pin] + $::tile_latency}]
  }
  set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
  return [registers_arrival [[$inst findITerm $output] getNet]]
}

# Return the clock pins of the gates below a net, through the tree's buffers
proc gate_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend pins {*}[gate_clock_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

# Collect the groups of registers with the pin in front of which each can be delayed:
# the tiles behind their buffers, the plain registers behind their taps, and the
# registers behind each clock gate
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_tile_* $name]} {
    lappend groups [list $name/A tile]
  } elseif {[string match clock_tap_* $name]} {
    lappend groups [list $name/A tap]
  } elseif {[string match clock_gates_* $name]} {
    foreach pin [gate_clock_pins [[$inst findITerm Y] getNet]] {
      lappend groups [list $pin gate]
    }
  }
}

# Aim every group at the latest of them
estimate_parasitics -placement
set target 0.0
foreach group $groups {
  set target [expr {max($target, [group_arrival $group])}]
}
puts [format "trunk: %d register groups aimed at %.1f ps" [llength $groups] $target]

# Delay each group by buffers in front of its head until it meets the aim. The tiles
# can be aimed a little earlier (TILE_CLOCK_LEAD), for hold on the core ports that
# feed them with no register between.
set added 0
set top_target $target
foreach group $groups {
  lassign $group head kind
  set target [expr {$kind eq "tile" ? $top_target - $::env(TILE_CLOCK_LEAD) : $top_target}]
  set delay_step $::env(BALANCE_STEP)
  set count 0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set gap [expr {$target - [group_arrival $group]}]
    if {$gap <= $::env(BALANCE_TOLERANCE)} {
      break
    }

    # Learn the delay of one buffer from the last round
    if {$count > 0} {
      set delay_step [expr {min(60.0, max(4.0, ($last_gap - $gap) / $count))}]
    }
    set count [expr {max(1, int($gap / $delay_step))}]
    set last_gap $gap
    set location [box_centre [[$block findInst [lindex [split $head /] 0]] getBBox]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins [get_pins $head] \
        -buffer_name clock_delay -net_name clock_delay_net -location $location
    }
    incr added $count
  }
  puts [format "trunk: %s %s %.1f ps early after %d rounds" $kind $head $gap $round]
}
puts "trunk: $added delay buffers"
estimate_parasitics -placement

# Repair the IR hot spots, with the tree in place and before legalization
if {$::env(TOP_HOTSPOT_TCL) ne ""} {
  source $::env(TOP_HOTSPOT_TCL)
}
