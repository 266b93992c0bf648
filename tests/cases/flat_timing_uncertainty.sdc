# Uncertainty larger than the clock period, so that every path fails setup and hold
set_clock_uncertainty -setup 1200 [all_clocks]
set_clock_uncertainty -hold 1200 [all_clocks]
