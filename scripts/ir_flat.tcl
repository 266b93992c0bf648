# Flat static IR of the top with the tiles' grids

set flat $::env(FLAT_DIR)

# Read the kit and the flat network
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $flat/flat.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set sheet and cut resistances from the platform's wire values
# The platform gives kilohms per micron at minimum width, and the solver takes ohms
# per square and per cut. M8 and M9 have no value there and take M7's sheet value,
# as in the sign-off IR analysis, so that the two analyses compare.
set handle [open $::env(SET_RC_TCL)]
set resistances 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    $layer setResistance [expr {$value * 1000 * $width}]
    incr resistances
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1000}]
    incr resistances
  }
}
close $handle
if {$resistances == 0} {
  error "no resistances in $::env(SET_RC_TCL)"
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts [format "ir flat: %s %.3f ohm" [$layer getName] [$layer getResistance]]
  }
}

# Connect every cell to the rails
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set handle [open $flat/supply.txt]
set supply [string trim [read $handle]]
close $handle
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Give each cell its power from the sign-off runs
set power [dict create]
set handle [open $flat/power.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name watts
  dict set power $name $watts
}
close $handle
set unpowered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    incr unpowered
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
}
if {$unpowered > 0} {
  error "$unpowered cells have no power"
}
puts "ir flat: [dict size $power] cells powered, [llength [$block getInsts]] placed"

# Solve each rail, fed at the bump pins alone
foreach rail $::env(RAILS) {
  analyze_power_grid -net $rail -voltage_file $flat/$rail.voltage.csv -error_file $flat/$rail.errors.txt
  puts "ir flat: wrote $flat/$rail.voltage.csv"
}
