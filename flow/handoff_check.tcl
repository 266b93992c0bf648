# Hand-off constraints check

source [file join [file dirname [info script]] handoff_load.tcl]
set sdc $::env(HANDOFF_OUT)
set label [file rootname [file tail $sdc]]
set failed 0

# Refuse anything that reaches outside the file
set handle [open $sdc]
set text [read $handle]
close $handle
foreach pattern {{^\s*source\s} {/opt/} {-reference_pin} {at_mean_arrival} {mean_clock_arrival}} {
  if {[regexp -line -- $pattern $text]} {
    puts "FAIL $label does not stand alone: it matches $pattern"
    set failed 1
  }
}

# Read the copy alone, between markers that the make rule searches for warnings
puts "sdc: reading $sdc"
read_sdc $sdc
puts "sdc: read $sdc"

# Compare its worst slack with the project constraints'
set handle [open $::env(HANDOFF_FIGURES)]
set project [dict create {*}[read $handle]]
close $handle
if {[dict size $project] == 0} {
  puts "FAIL no figures of the project constraints in $::env(HANDOFF_FIGURES)"
  exit 1
}
set copy [slack_figures]
proc figure {value} {
  expr {$value eq "none" ? $value : [format %.3f $value]}
}
dict for {name value} $project {
  set own [dict get $copy $name]
  if {$value eq "none" || $own eq "none"} {
    set same [expr {$value eq $own}]
  } else {
    set same [expr {abs($value - $own) < 0.01}]
  }
  set line [format "%s %s %s: project %s ps, hand-off %s ps" [expr {$same ? "PASS" : "FAIL"}] $label $name \
    [figure $value] [figure $own]]
  puts $line
  if {!$same} {
    set failed 1
  }
}

if {$unannotated > 0} {
  puts "FAIL $label: $unannotated loaded drivers lack parasitics, so the parasitics are not of this netlist"
  set failed 1
}
exit $failed
