source flow/setup.tcl
read_db build/bsync/3_2_scan_stitch.odb
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc

set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# slew, load and fanout; the fanout bound gives scan_en and the other wide nets a buffer tree
set_max_fanout 24 [current_design]
repair_design
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement

# setup repair on placed wires; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing build/bsync/3_3_place

# worst setup at ss of the paths that the unit regions shorten
set memories [get_cells {*u_macro}]
set unit_paths [open build/bsync/3_3_place.unit_paths.txt w]
foreach {name from to} [list \
    west_ports [get_ports west_*] {} \
    east_ports {} [get_ports east_*] \
    sram_inputs {} $memories \
    sram_read [get_pins {*u_macro/clk0}] {} \
    seq_table [get_cells {u_seq_table.*}] {} \
    core_to_half [get_clocks clk_core] [get_clocks clk_half] \
    half_to_core [get_clocks clk_half] [get_clocks clk_core] \
    clk_core [get_clocks clk_core] [get_clocks clk_core]] {
    set options {}
    if {$from ne ""} { lappend options -from $from }
    if {$to ne ""} { lappend options -to $to }
    set path ""
    foreach candidate [find_timing_paths -path_delay max -corner ss_100C_1v60 -group_path_count 1 {*}$options] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq ""} { error "unit paths: no $name path" }
    puts $unit_paths [format "%-13s %7.3f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $unit_paths
puts [read [open build/bsync/3_3_place.unit_paths.txt]]

save_stage 3_3_place
