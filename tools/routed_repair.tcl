# Routed repair hook

# Repair hold on the extracted wires and route the new cells, with the router's own ECO loop
proc repair_routed_hold {margin rounds} {
  repair_routed_timing -skip_design -setup_margin 0 -hold_margin $margin -rounds $rounds
}
