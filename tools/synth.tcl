# usage: gatesyn tools/synth.tcl NETLIST STAGES SDC PARAMETERS SOURCES..., PARAMETERS being
# NAME=VALUE,... or - for the RTL's defaults
set netlist [lindex $argv 0]
set stages [lindex $argv 1]
set sdc [lindex $argv 2]
set parameters [lindex $argv 3]
set sources [lrange $argv 4 end]

set_thread_count 8

# slow corner first, it sets the units; the memories have a typical view only
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty build/views/${macro}_TT_1p8V_25C.lib
}
read_lef -tech $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_lef -library build/views/${macro}.lef
}

set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s*
}

# registers stay one for one with the source, so that the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$parameters ne "-"} {
    foreach parameter [split $parameters ,] { read_rtl -parameter $parameter }
}
read_rtl -top bsync {*}$sources
link_design bsync
read_sdc -read_dir /opt/signoff -read_dir constraints -read_dir [file dirname [file normalize constraints]] $sdc

synthesize -stages $stages
report_results
report_cell_usage -flat
write_netlist -flat $netlist
