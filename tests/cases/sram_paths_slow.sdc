# a late derate of 10.0 on the macros' delays and checks, more than any path into or out of them
# bears, which the SRAM path report must refuse
set_timing_derate -late 10.0 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late 10.0 -cell_check [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
