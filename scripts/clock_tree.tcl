# Clock insertion delay and skew

source [file join [file dirname [info script]] flat_load.tcl]
set failed 0

# Look for a clock-path slew limit in the constraints
set slew_limits {}
foreach sdc [concat $::env(CONSTRAINTS) $sdc_files] {
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      lappend slew_limits "$sdc: [string trim $line]"
    }
  }
  close $handle
}
if {[llength $slew_limits] == 0} {
  puts "no set_max_transition -clock_path in [llength $::env(CONSTRAINTS)] constraint files, so clock-pin slew is not limited there"
} else {
  # The limit has no measurement of its own here yet, so its presence fails the check.
  foreach limit $slew_limits {
    puts "FAIL clock slew $corner: limit without a measurement, $limit"
  }
  set failed 1
}

# Take the late rising arrival at every flop clock pin
set arrivals {}
set unclocked {}
set pins [all_registers -edge_triggered -clock_pins]
puts "[llength $pins] flop clock pins"
foreach pin $pins {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] $name]
}
if {[llength $unclocked] > 0} {
  puts "FAIL clock $corner: [llength $unclocked] flops have no single clock, such as [lrange $unclocked 0 4]"
  set failed 1
}

# Judge a spread of arrivals against the insertion and skew limits
proc judge {label items latency_limit skew_limit} {
  upvar failed failed corner corner
  set sorted [lsort -real -index 0 $items]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  puts [format "%s: %d flops, latency %.1f to %.1f ps (%s, %s), skew %.1f ps" \
    $label [llength $items] $early $late $early_pin $late_pin $skew]
  if {$latency_limit ne "" && $late > $latency_limit} {
    puts [format "FAIL insertion %s %s: %.1f ps over %s ps at %s" $label $corner $late $latency_limit $late_pin]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL skew %s %s: %.1f ps over %s ps" $label $corner $skew $skew_limit]
    set failed 1
  }
}

# Check each clock over the block
set limits [dict create $::env(CORE_CLOCK) $::env(CORE_LATENCY_PS) $::env(DIVIDED_CLOCK) $::env(DIVIDED_LATENCY_PS)]
foreach clock [dict keys $limits] {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL clock $corner: no flop is clocked by $clock"
    set failed 1
    continue
  }
  judge "$clock block" [dict get $arrivals $clock] [dict get $limits $clock] $::env(BLOCK_SKEW_PS)
}
foreach clock [dict keys $arrivals] {
  if {![dict exists $limits $clock]} {
    puts "FAIL clock $corner: $clock has no latency limit"
    set failed 1
  }
}

# Check each tile alone
foreach instance $::env(BLOCK_INSTANCES) {
  set items {}
  foreach item [dict get $arrivals $::env(CORE_CLOCK)] {
    if {[string match $instance/* [lindex $item 1]]} {
      lappend items $item
    }
  }
  if {[llength $items] == 0} {
    puts "FAIL skew $instance $corner: no $::env(CORE_CLOCK) flops found"
    set failed 1
    continue
  }
  judge "$::env(CORE_CLOCK) $instance" $items "" $::env(TILE_SKEW_PS)
}

if {$failed} {
  puts "FAIL clock tree $corner"
} else {
  puts "PASS clock tree $corner: insertion and skew within limits"
}
exit $failed
