source flow/setup.tcl
read_db $::build/$::env(FINISH_FROM).odb

# fill and supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage 6_final
file mkdir $::build/final
write_def $::build/final/bsync.def
write_verilog -remove_cells $fill_masters $::build/final/bsync.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $::build/final/bsync.pg.v
