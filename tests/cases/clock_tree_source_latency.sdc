# Source latency that takes every clk flop past the insertion limit
set_clock_latency -source 300 [get_clocks clk]
