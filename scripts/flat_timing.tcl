# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]
set mode $::env(MODE)
set report $::env(REPORT)

# List the drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts -nonewline $annotation
set counts {}
set listed {unannotated {} partial {}}
set unparsed {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}

# Set aside outputs that drive nothing. A full adder whose other output is used keeps this
# one open, with no net or a net of its own pin alone, so no wire exists to extract.
set open {}
set missing {}
foreach name [dict get $listed unannotated] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
    lappend missing "$name (not an output pin of a cell)"
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    lappend open "$name ($cell, no net)"
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others == 0} {
    lappend open "$name ($cell, net [get_full_name $net] has no other pin)"
  } else {
    lappend missing "$name ($cell, net [get_full_name $net] with $others other pins)"
  }
}
foreach line $open {
  puts "open output $line"
}
foreach name [dict get $listed partial] {
  lappend missing "$name (in part)"
}
foreach line $missing {
  puts "no parasitics $line"
}

# Report the worst paths
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}
set handle [open $report w]
puts $handle $paths
close $handle
puts "paths written to $report"

# Judge setup and hold
set failed 0
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  puts "FAIL flat parasitics $mode $corner: cannot run, the annotation report has no count"
  set failed 1
} elseif {[llength $unparsed] > 0} {
  puts "FAIL flat parasitics $mode $corner: cannot run, unparsed line '[lindex $unparsed 0]'"
  set failed 1
} elseif {[dict get $counts unannotated] != [llength [dict get $listed unannotated]]
          || [dict get $counts partial] != [llength [dict get $listed partial]]} {
  puts "FAIL flat parasitics $mode $corner: cannot run, the annotation report counts [dict values $counts] and lists\
    [llength [dict get $listed unannotated]] and [llength [dict get $listed partial]]"
  set failed 1
} elseif {[llength $missing] > 0} {
  puts "FAIL flat parasitics $mode $corner: [llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  set failed 1
} else {
  puts "PASS flat parasitics $mode $corner: every driver with a load has parasitics, [llength $open] open outputs drive nothing"
}
foreach {name slack} [list setup $setup hold $hold] {
  set figure [format %.1f $slack]
  if {$slack > 1e6} {
    puts "FAIL flat $name $mode $corner: no path is timed"
    set failed 1
  } elseif {$slack < 0} {
    puts "FAIL flat $name $mode $corner: worst slack $figure ps"
    set failed 1
  } else {
    puts "PASS flat $name $mode $corner: worst slack $figure ps"
  }
}
exit $failed
