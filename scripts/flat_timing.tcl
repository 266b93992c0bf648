# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]
set mode $::env(MODE)
set report $::env(REPORT)

# Count drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation}
puts -nonewline $annotation
set unannotated 0
foreach {line count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
  incr unannotated $count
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
if {$unannotated > 0} {
  puts "FAIL flat parasitics $mode $corner: $unannotated drivers lack parasitics"
  set failed 1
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
