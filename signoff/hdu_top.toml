# Top sign-off configuration
include = ["signoff/hdu_top.limits.toml", "signoff/hdu_top_bumps.toml"]
design = "design.json"
# The constraint audit searches from each of the 7,985 ports twice, one search at a time. Each search
# from an input took about 330 ms in the timer on this top, with the input delays set from the
# mean-arrival helper or from a plain clock alike, and the whole audit took 50 to 63 minutes
# against the default time-out of 60.
patience = 2

# Layout folder; -D layout=build/hdu_top_norepair judges the layout built without the hot-spot repair
[vars]
layout = "build/hdu_top"

[files]
synth = "build/hdu_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "hdu_tile"
lef = "build/hdu_tile/hdu_tile.lef"
gds = "build/hdu_tile/final.gds"
lib = { slow = "build/hdu_tile/hdu_tile_ss.lib", typical = "build/hdu_tile/hdu_tile_tt.lib", fast = "build/hdu_tile/hdu_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hdu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdu_top_shift.sdc"]

# Ports that the specification gives no budget, and drivers and loads for all
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[power]
# Average over the virus traffic alone, without the power-up, register writes and drain around it
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# The divider samples the AXI4-Lite reset in clk, since clk_axi is stopped while both domains are in reset
[[crossing]]
scheme = "synchroniser"
from = ["axil_aresetn"]
modes = ["func"]
reason = "axil_aresetn is timed on clk_axi and sampled by a two-register synchronizer in clk for the divider's hold, under a maximum delay"
