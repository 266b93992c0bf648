# Flat hold at the tile pins without the pad

source [file join [file dirname [info script]] flat_load.tcl]
set output [open $::env(REPORT) w]
puts $output "tile\tpin\tdirection\tslack_ps\tpad_ps\tpad_cells\tcrpr_ps\tstartpoint\tendpoint"

# Return the delay and count of the hold buffers inside a tile along a path
proc pad_delay {path_end tile} {
  set delay 0.0
  set cells 0
  set previous ""
  foreach point [$path_end points] {
    set pin [$point pin]
    set name [get_full_name $pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {$previous ne "" && [regexp "^$tile/hold\[0-9\]+/Y\$" $name]} {
      set delay [expr {$delay + $arrival - $previous}]
      incr cells
    }
    set previous $arrival
  }
  return [list $delay $cells]
}

# Time each signal pin of each tile through its worst hold path
set signal_pins 0
foreach tile $::env(BLOCK_INSTANCES) {
  foreach pin [get_pins $tile/*] {
    set name [get_full_name $pin]
    set base [lindex [split $name /] end]
    if {[regexp {^(clk|scan_en|VDD|VSS)$} $base]} {
      continue
    }
    set direction [get_property $pin direction]
    set ends [find_timing_paths -through $pin -path_delay min]
    if {[llength $ends] == 0} {
      puts $output "$tile\t$base\t$direction\tuntimed\t0\t0\t0\t-\t-"
      continue
    }
    set path_end [lindex $ends 0]
    lassign [pad_delay $path_end $tile] pad cells
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    puts $output [format "%s\t%s\t%s\t%.1f\t%.1f\t%d\t%.1f\t%s\t%s" $tile $base $direction \
      [sta::time_sta_ui [$path_end slack]] $pad $cells [sta::time_sta_ui [$path_end check_crpr]] $start $end]
    incr signal_pins
  }
  puts "pad need: $tile timed"
}
close $output
if {$signal_pins == 0} {
  puts "FAIL pad need: cannot run, no tile pin is timed"
  exit 1
}
puts "PASS pad need: $signal_pins tile pins timed, written to $::env(REPORT)"
