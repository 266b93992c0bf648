# Flat design load

# Read one corner's libraries and the kit's cell abstracts
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# Read every level's final netlist and link the top
set top $::env(FLAT_TOP)
set top_run $::env(TOP_RUN)
set block_run $::env(BLOCK_RUN)
foreach netlist [list $block_run/layout/final.v $top_run/layout/final.v] {
  if {![file readable $netlist]} {
    puts "FAIL cannot run: no netlist $netlist"
    exit 2
  }
  puts "reading $netlist"
  read_verilog $netlist
}
link_design -hier $top

# Read the parasitics, the block's once for each of its instances
set corner $::env(CORNER)
set spefs [list $top_run/parasitics/$corner.spef {}]
foreach instance $::env(BLOCK_INSTANCES) {
  lappend spefs $block_run/parasitics/$corner.spef $instance
}
foreach {spef instance} $spefs {
  if {![file readable $spef]} {
    puts "FAIL cannot run: no parasitics $spef"
    exit 2
  }
  if {$instance eq ""} {
    puts "reading $spef"
    read_spef $spef
  } else {
    puts "reading $spef for $instance"
    read_spef -path $instance $spef
  }
}

# Constrain the built tree of the mode
set ::clock_tree_built 1
set sdc_files [list $::env(SDC)]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(EXTRA_SDC)
}
foreach sdc $sdc_files {
  puts "reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
