# the func constraints with the SRAM clock pins' setup uncertainty taken off, so that the pins keep
# their hold uncertainty alone: setup at the macro inputs then counts none, which the flow checks
# must refuse at every port
source constraints/bsync_func.sdc
unset_clock_uncertainty -setup [get_pins {*u_macro/clk0 *u_macro/clk1}]
