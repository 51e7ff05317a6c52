# the shift constraints with the SRAM clock pins' setup uncertainty taken off, as
# memory_setup_unset.sdc does in func
source constraints/bsync_shift.sdc
unset_clock_uncertainty -setup [get_pins {*u_macro/clk0 *u_macro/clk1}]
