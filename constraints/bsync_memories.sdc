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
set_clock_uncertainty -hold 0.075 [get_pins {*u_macro/clk0 *u_macro/clk1}]
