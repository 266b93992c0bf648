# Hand-off timing load

# Read the abstracts and one corner's libraries
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Read the routed netlist and its parasitics
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL cannot run: no file $file"
    exit 2
  }
}
puts "reading $::env(HANDOFF_NETLIST)"
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
puts "reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Count loaded nets whose drivers the parasitics miss
# A driver whose net has no load, such as an unused carry output, is extracted by no tool.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  set loads 1
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net] == 1 && $net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
  }
  if {$loads > 0} {
    puts "parasitics: no parasitics for $name"
    incr unannotated
  }
}
puts "parasitics: $unannotated loaded drivers without parasitics"

# Return the worst setup and hold, overall and on the port paths
proc slack_figures {} {
  set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set inputs [all_inputs -no_clocks]
  foreach {name delay} {setup max hold min} {
    foreach {side objects} [list input [list -from $inputs] output [list -to [all_outputs]]] {
      set paths [find_timing_paths {*}$objects -path_delay $delay -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      dict set figures ${side}_$name $slack
    }
  }
  return $figures
}
