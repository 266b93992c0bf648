# Gate-level synthesis

# Collect key=value words
foreach key {lib macro_lib dont_use rtl blackbox parameter keep} {
    set option($key) {}
}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    lappend option($key) $value
}
if {![info exists option(slvt_limit)]} {
    set option(slvt_limit) 35
}
foreach key {top out sdc threads slvt_limit} {
    if {![info exists option($key)] || [llength $option($key)] != 1} {
        error "synth.tcl: give $key= once"
    }
    set $key [lindex $option($key) 0]
}
file mkdir $out
puts "synth: $top into $out"

# Libraries and barred cells
set_thread_count $threads
read_liberty {*}$option(lib)
set_dont_use $option(dont_use)
if {[llength $option(macro_lib)]} {
    read_liberty {*}$option(macro_lib)
}

# Sources
set read_options [list -top $top]
foreach module $option(blackbox) {
    lappend read_options -blackbox $module
}
foreach assignment $option(parameter) {
    lappend read_options -parameter $assignment
}
read_rtl {*}$read_options {*}$option(rtl)

# Keep every register by name and polarity, so that the layout and the sign-off checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the named modules as cell-name prefixes for placement
if {[llength $option(keep)]} {
    set_keep_hierarchy -in_place {*}$option(keep)
}

# Charge no clock tree depth to the ports. Their budgets count from the mean clock arrival at the
# registers, as the sign-off helper sets them once the tree is built.
set_layout_estimate -figures {latency 0}

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Build
puts "synth: building"
synthesize -stages $out/stages

# Reports
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv

# Count threshold flavours
foreach flavour {R L SL} {
    set count($flavour) 0
}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        incr count($flavour)
    }
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
set slvt_share [expr {100.0 * $count(SL) / $total}]
puts [format "synth: %d kit cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total $count(R) $count(L) $count(SL) $slvt_share]

# Netlist
write_netlist -flat -paths $out/synth.v
puts "synth: wrote $out/synth.v"

# Hold the level to the SLVT limit
if {$slvt_share > $slvt_limit} {
    puts "synth: SLVT share [format %.1f $slvt_share]% is over the limit of $slvt_limit%"
    exit 1
}
