# Revision 2 of the top, made by functional ECO on release 1.1's routed top
# It has exactly the top's limits and bumps. The RTL and the bench are the frozen ones with the patches of
# eco/ applied (make eco-sources); files.synth is the patched RTL's netlist, against which the ECO's
# netlist is proved equal. The tiles are those of release 1.1, as at the top.
include = ["signoff/hdu_top.limits.toml", "signoff/hdu_top_bumps.toml"]
design = "$sources/design.json"
# The constraint audit takes 50 to 63 minutes on the routed top (see signoff/hdu_top.toml)
patience = 2

[vars]
layout = "build/hdu_top_eco"
sources = "build/eco"

[files]
synth = "build/hdu_top_eco/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO starts from release 1.1's routed top as make builds it, and may add cells and wires only
[frozen]
start = "build/hdu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a late change to a signed-off top: its pins, outline, placed cells and clock tree stay as released"

[[goal]]
figure = "cells_added"
max = 250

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
