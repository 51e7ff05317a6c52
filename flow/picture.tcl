set pdk $::env(PDK_ROOT)/sky130A
set cell_lib $pdk/libs.ref/sky130_fd_sc_hd
read_lef $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_lib/lef/sky130_fd_sc_hd.lef
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_lef build/views/$master.lef
}
read_def $::env(PICTURE_DEF)

# cells and wires, or the clock wires alone; the grid would cover everything else
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false}}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "clock"} {
    lappend options -display_option {Nets/Signal false}
}
save_image -resolution 6 {*}$options $::env(PICTURE_PNG)
