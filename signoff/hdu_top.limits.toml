# Masbate-HDU top limits
kind = "block"
kit = "asap7"
cells = 36800

# Top share of 3% at 1.25 times power-virus power; the tile has 0.4%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 893 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1198
uncertainty_ns = [0.008, 0.034]

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.2396
uncertainty_ns = [0.008, 0.034]

# Scan shift, 100 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# Core call and writeback ports
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Accelerator request and response ports
[[timing.port]]
name = "acc_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# AXI4-Lite ports, on clk_axi
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Sustained workload: calls accepted by the three accelerator ports per 1,000 cycles
[[goal]]
figure = "bench_dispatch_per_kcycle"
min = 2850

# Outline at RTL freeze: two rows of four tiles, strip, channels and east band, 383.8 x 237.6 um
[[goal]]
figure = "die_area_um2"
min = 90300
max = 92100
