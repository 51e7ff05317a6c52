# half a nanosecond more setup uncertainty on clk_core, which the power stage's recheck must refuse
set_clock_uncertainty -setup 0.86 [get_clocks clk_core]
