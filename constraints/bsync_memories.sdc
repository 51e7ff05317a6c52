# memories
# The SRAMs have a typical view only. Their delays and setup checks take the spread of the
# compiler's own process corners, 10%, twice the cells' derate.
set memories [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories
# Their hold values are negative (-0.056 ns), where a factor below 1 would loosen the check, so
# their clock pins take a hold uncertainty in place of the clock's 0.05 ns, with the 0.024 ns
# added by which their hold may come later at ff.
# Uncertainty set on a pin replaces the clock's there for setup and hold alike, and a timer may
# count a kind that the pin is not given as zero, so the pins take a setup uncertainty too. It
# cannot name a clock, so it is the largest setup uncertainty of the mode's clocks, and no clock
# takes less than its own: memory_setup_uncertainty, which the file that sources this one sets.
# In func that is clk_half's 0.72 ns, 0.36 ns above clk_core's, the only clock that reaches the
# pins there; in shift it is scan_clk's 1.50 ns. The flow's constraints take clk_core's
# (constraints/bsync_flow.sdc). On a path between opposite edges of clk_core, the uncertainty
# between those edges takes the place of the pin's, as of the clock's.
set memory_pins [get_pins {*u_macro/clk0 *u_macro/clk1}]
set_clock_uncertainty -setup $memory_setup_uncertainty $memory_pins
set_clock_uncertainty -hold 0.075 $memory_pins
