# Library and design loading

set_thread_count $::env(NUM_CORES)

# Read the kit
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# Load the slow corner alone, or the slow and fast corners for repair after the tree
set fast_libs [expr {[info exists ::env(FAST_LIB_FILES)] ? $::env(FAST_LIB_FILES) : ""}]
if {$fast_libs eq ""} {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $::env(FAST_ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# Open a saved stage with its constraints and wire values
proc load_stage {odb {constraints 1}} {
  read_db $odb
  if {$constraints} {
    read_sdc $::env(SDC_FILE)
  }
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # Estimate clock wires on the tree's own layer, since the platform's value is for M1 and M2
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
}

# Time against the built tree: port budgets move to the registers' mean clock arrival
proc constrain_built_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Write the stage database and its DEF
proc save_stage {name} {
  set result $::env(RESULTS_DIR)
  write_db $result/$name.odb
  write_def $result/$name.def
  puts "saved $result/$name.odb"
}

# Report setup timing at the slow corner from placement estimates
proc report_stage_timing {name} {
  set report $::env(RESULTS_DIR)/reports/$name.timing.txt
  estimate_parasitics -placement
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $name $wns $tns]
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded >> $report
  report_design_area >> $report

  # Report the worst path through each interface of interest
  foreach pattern $::env(TIMING_FOCUS) {
    set objects [expr {[string match */* $pattern] ? [get_pins $pattern] : [get_ports $pattern]}]
    set paths [find_timing_paths -through $objects -path_delay max]
    if {[llength $paths] == 0} {
      puts "$name: no timed path through $pattern"
      continue
    }
    puts [format "%s: worst slack through %s %.1f ps" $name $pattern [get_property [lindex $paths 0] slack]]
    report_checks -path_delay max -through $objects -fields {fanout cap slew} >> $report
  }

  # Count cells by threshold voltage
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set mix [format "%d cells: RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max(1, $total)}]]
  puts "$name: $mix"
  set handle [open $report a]
  puts $handle $mix
  close $handle
}

# Report clock latency and skew at each corner, with a line a clock for the log
proc report_clock_tree {name} {
  set report $::env(RESULTS_DIR)/reports/$name.clock.txt
  set handle [open $report w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $handle "== $corner"
    puts $handle [capture_output report_clock_latency -scenes $corner -include_internal_latency -digits 1]
    puts $handle [capture_output report_clock_skew -scenes $corner -digits 1]
    puts $handle [capture_output report_clock_skew -hold -scenes $corner -digits 1]
    foreach clock [all_clocks] {
      set lates {}
      set means {}
      foreach pin [all_registers -clock [get_name $clock] -rise_clock [get_name $clock] -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
          continue
        }
        set text [capture_output report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          lappend lates $late
          lappend means [expr {($early + $late) / 2}]
        }
      }
      if {[llength $lates] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$lates]
      set high [tcl::mathfunc::max {*}$lates]
      set line [format "%s: clock %s at %s, %d clock pins, mean latency %.1f ps, late %.1f to %.1f ps, spread %.1f ps" \
        $name [get_name $clock] $corner [llength $lates] [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
        $low $high [expr {$high - $low}]]
      puts $line
      puts $handle $line
    }
  }
  close $handle
}

# Return what a command prints
proc capture_output {args} {
  with_output_to_variable text {uplevel 1 $args}
  return $text
}

# Report setup and hold at each corner
proc report_corner_timing {name} {
  set report $::env(RESULTS_DIR)/reports/$name.timing.txt
  set handle [open $report w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
      set wns [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      set line [format "%s: %s %s WNS %s ps, TNS %.1f ps" $name $corner $check $wns \
        [sta::total_negative_slack -scene $corner -$delay]]
      puts $line
      puts $handle $line
    }
  }
  close $handle
  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} \
      -format full_clock_expanded >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {fanout cap slew} \
      -format full_clock_expanded >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}

# Count the markers in a router's report
proc count_markers {report} {
  if {![file exists $report]} {
    error "no report $report"
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $markers
}

# Return the setup repair's option that keeps logic and pin order, where the level asks for it
proc pin_swap_option {} {
  return [expr {$::env(SKIP_PIN_SWAP) ? "-skip_pin_swap" : ""}]
}
