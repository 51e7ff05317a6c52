# two nanoseconds more setup uncertainty on clk_core, more than the slack of any path, which the
# power stage's recheck must refuse
set_clock_uncertainty -setup 2.36 [get_clocks clk_core]
