# the func constraints without the duty-cycle loss: both edge pairs of clk_core fall back to the
# base setup uncertainty, which the duty-cycle listing must refuse
source constraints/bsync_func.sdc
unset_clock_uncertainty -setup -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]
unset_clock_uncertainty -setup -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]
