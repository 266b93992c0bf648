# Masbate-HDU tile limits
kind = "block"
kit = "asap7"
cells = 47000

# Tile share of 3% at 1.25 times power-virus power; the top has 2.0%
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# Core clock, 893 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1198
uncertainty_ns = [0.008, 0.034]

# Scan shift, 100 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# Outline at RTL freeze: square tile from 60% starting utilization, 84.9 x 85.1 um
[[goal]]
figure = "die_area_um2"
min = 7150
max = 7300
