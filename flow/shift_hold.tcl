source flow/setup.tcl
read_db $::build/4_1_cts.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
estimate_parasitics -placement

# shift mode on the built tree
# The functional rounds leave the scan inputs alone, so their hold is repaired here against
# scan_clk, with the same margin on placed wires as the functional round.
set ::clock_tree_built 1
read_sdc constraints/bsync_shift.sdc
set_propagated_clock [all_clocks]

set before {}
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8

set hold_cells [open $::build/4_2_shift_hold.hold_cells.txt w]
puts -nonewline $hold_cells [read [open $::build/4_1_cts.hold_cells.txt]]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $hold_cells [$inst getName]
        incr added
    }
}
close $hold_cells
puts "shift_hold: $added hold cells"

set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement
# only the cells locked above are freed again, so that the taps stay where they stand
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 3 -digits 3
report_checks -path_delay min -corner ss_100C_1v60 -group_path_count 3 -digits 3

save_stage 4_2_shift_hold
