# Pin placement helpers

# Return the bterm names that match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Split core port bits by the core that owns them
proc ports_by_core {patterns cores} {
  set names [ports_matching $patterns]
  set width [dict create]
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      if {![dict exists $width $base] || [dict get $width $base] <= $index} {
        dict set width $base [expr {$index + 1}]
      }
    }
  }
  set groups [dict create]
  for {set core 0} {$core < $cores} {incr core} {
    dict set groups $core {}
  }
  foreach name $names {
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      error "core port $name is not a bus"
    }
    set core [expr {$index * $cores / [dict get $width $base]}]
    dict lappend groups $core $name
  }
  return $groups
}
