# Routed extraction and repair hooks

# Repair setup and hold on the extracted wires and route the new cells, with the router's own ECO loop.
# The cures of nets that switching neighbours throw are left out: at the top they buffered some 3,100
# nets over and into the tiles, for edges that no Liberty or SDC limit asks for, and cost 12 ps of setup.
proc repair_routed {setup_margin hold_margin rounds} {
  set_signoff_parts -noise_cures 0
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds $rounds
}

# Repair hold alone on the extracted wires and route the new cells
proc repair_routed_hold {margin rounds} {
  repair_routed_timing -skip_design -setup_margin 0 -hold_margin $margin -rounds $rounds
}

# Extract the routed wires for timing with the platform's pattern rules
proc extract_routed {} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -for_timing
}
