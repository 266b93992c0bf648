# Tile sign-off configuration
include = "signoff/hdu_tile.limits.toml"
design = "designs/hdu_tile.json"

# Layout folder; -D layout=build/hdu_tile_norepair judges the layout built without the hot-spot repair
[vars]
layout = "build/hdu_tile"

[files]
synth = "build/hdu_tile/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hdu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdu_tile_shift.sdc"]

# Tile port budgets, from the specification's floorplan and clocking
[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]

[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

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

# The long timeout run: a call held in flight for 2^16 + 512 cycles with
# timeouts off. Too long for the gate-level runs, so it counts for coverage
# and mutants only.
[[extra_bench]]
top = "hdu_tb"
files = ["rtl/hdu_allocator.sv", "rtl/hdu_clock_divider.sv", "rtl/hdu_column_register.sv",
         "rtl/hdu_event_counters.sv", "rtl/hdu_output_fifo.sv", "rtl/hdu_register_file.sv",
         "rtl/hdu_request_lane.sv", "rtl/hdu_reset_control.sv", "rtl/hdu_return_lane.sv",
         "rtl/hdu_synchronizer.sv", "rtl/hdu_top.sv", "tests/hdu_accelerator_model.sv",
         "tests/hdu_core_model.sv", "tests/hdu_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=timeoutwrap"]
