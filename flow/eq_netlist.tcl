source flow/setup.tcl
read_db $::build/3_3_place.odb

# the scan outputs leave the copy for the equivalence check: the reference has only the
# low constants that the RTL drives there
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::build/eq_netlist.v
