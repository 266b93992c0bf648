# Scan flop swap

source flow/load.tcl
# Read no constraints here, since the flops they name are rebuilt below
load_stage $::env(RESULTS_DIR)/2_pdn.odb 0

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin under the same name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFF([HL])QNx([0-9])} [$master getName] {SDF\1x\2} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$group != "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"

global_connect
save_stage 3_scan_swap
