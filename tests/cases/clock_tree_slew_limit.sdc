# Clock-path slew limit, which the clock tree check has no measurement for
set_max_transition 60 -clock_path [all_clocks]
