# memories
# The SRAMs have a typical view only, so their delays and setup checks take twice the derate of
# the cells. Their hold values are negative (-0.056 ns), where a factor on the check would move
# them either way, so their clock pins take a hold uncertainty raised by a tenth of it.
set memories [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories
set_clock_uncertainty -hold 0.056 [get_pins {*u_macro/clk0 *u_macro/clk1}]
