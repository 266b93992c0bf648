# Functional ECO on a routed level

source flow/load.tcl
load_stage $::env(ECO_START) 0
constrain_built_tree
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set start_time [clock seconds]

# Time the start on its own wires, with the port budgets' reference pins picked on them
source $::env(ROUTED_REPAIR_HOOK)
extract_routed
constrain_built_tree
extract_routed
report_corner_timing eco_before

# Edit helpers
# Every net whose pins change is kept for rerouting, and every new cell for placement.
set eco_cells {}
set eco_touched {}
set eco_fanouts {}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $name/$pin"
  }
  return [$iterm getNet]
}

# New nets take a suffix, since a net and a cell of one name stop netlist readers
proc eco_net {name} {
  set net [$::block findNet ${name}_net]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_cell {name master connections} {
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $library_cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  lappend ::eco_cells $inst
  return $inst
}

proc eco_reconnect {name pin net} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Stop where the start database is not the one that the edit was written for
proc eco_expect {name master pin net} {
  set inst [eco_instance $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is [[$inst getMaster] getName], not $master"
  }
  set found [[eco_pin_net $name $pin] getName]
  if {$found ne $net} {
    error "eco: $name/$pin is on $found, not $net"
  }
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a new cell at the mean of the placed cells on its nets, counting nets of up to eight pins
# where it has any, so that a cell sits by its register and not amid a clear's loads
proc eco_place_near {inst} {
  foreach limit {8 100000} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [eco_center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
      return 1
    }
  }
  return 0
}

# Split a net's loads into groups of at most size by place, and drive each group from a buffer at
# its centre
proc eco_fanout {net master size} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [eco_center [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set loads [lsort -integer -index 1 $loads]
  set per_group [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set name [regsub {_net$} [$net getName] ""]_buffer$group
    set buffered [eco_net $name]
    set buffer [eco_cell $name $master [list A $net Y $buffered]]
    set xs {}
    set ys {}
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $buffered
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "eco: %s drives %d loads through %d buffers" [$net getName] [llength $loads] $groups]
}

# Take the fill out and open an incremental global route
remove_fillers
global_route -start_incremental

# Make the edit
set start_cells [$block getInsts]
source $::env(ECO_EDIT_TCL)

# Place the new cells by their neighbours, those beside other new cells last
set unplaced {}
foreach inst $eco_cells {
  if {![$inst isPlaced]} {
    lappend unplaced $inst
  }
}
for {set round 0} {$round < 4 && [llength $unplaced]} {incr round} {
  set left {}
  foreach inst $unplaced {
    if {![eco_place_near $inst]} {
      lappend left $inst
    }
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}
foreach fanout $eco_fanouts {
  eco_fanout {*}$fanout
}
set added [llength $eco_cells]
set masters [dict create]
foreach inst $eco_cells {
  dict incr masters [[$inst getMaster] getName]
}
puts "eco: $added cells added, [llength $eco_touched] nets touched"
dict for {master count} $masters {
  puts "eco:   $master $count"
}

# Legalize the new cells alone
# Every start cell is locked, so that only new cells move, and gets its own state back afterwards.
set states {}
foreach inst $start_cells {
  lappend states [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells state $states {
  $inst setPlacementStatus $state
}
check_placement -verbose

# Reroute every net whose pins changed
foreach net $eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $eco_touched] nets rerouted"

# Route in detail
set route_options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1]
detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco_route.drc.rpt {*}$route_options
puts "eco: [count_markers $::env(RESULTS_DIR)/reports/eco_route.drc.rpt] routing markers"

# Repair antennas and route again until none are left
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas -report_file $::env(RESULTS_DIR)/reports/eco_antenna_$round.rpt]
  puts "eco: antenna round $round, $antenna_nets nets over the rules"
  if {$antenna_nets == 0} {
    break
  }
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco_route_$round.drc.rpt {*}$route_options
}
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets still over the antenna rules"
}

# Fill the rows and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set drc_report $::env(RESULTS_DIR)/reports/eco_final_drc.rpt
detailed_route -check_only -output_drc $drc_report
puts "eco: [count_markers $drc_report] routing markers after fill"

# Time the result on its extracted wires
extract_routed
constrain_built_tree
extract_routed
report_clock_tree eco
report_corner_timing eco
set report $::env(RESULTS_DIR)/reports/eco_paths.txt
file delete $report
foreach scene [sta::scenes] {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes [$scene name] -through [lmap inst $eco_cells {$inst getName}] \
      -group_path_count 5 -fields {fanout cap slew} >> $report
  }
}
puts "eco: stage took [expr {[clock seconds] - $start_time}] s"

# Write the database, netlist and parasitics
save_stage final
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS_DIR)/final.v
write_spef $::env(RESULTS_DIR)/final.spef
