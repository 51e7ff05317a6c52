# a clock-path slew limit, which the clock report does not measure and must refuse
set_max_transition 0.25 -clock_path [get_clocks clk_core]
