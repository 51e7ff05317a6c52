source flow/setup.tcl
read_db build/bsync/5_4_power.odb

# fill and supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage 6_final
file mkdir build/bsync/final
write_def build/bsync/final/bsync.def
write_verilog -remove_cells $fill_masters build/bsync/final/bsync.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters build/bsync/final/bsync.pg.v
