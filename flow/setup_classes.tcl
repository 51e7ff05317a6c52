# setup endpoints for the class table
set corner ss_100C_1v60
source flow/one_corner.tcl
read_db $::env(CLASSES_DB)
set_routing_layers -signal met1-met4 -clock met3-met4

# placed: the placement's slew and load repair, stopped ahead of its setup repair
if {$::env(CLASSES_POINT) eq "placed"} {
    read_sdc constraints/bsync_flow.sdc
    read_sdc constraints/bsync_lockups.sdc
    estimate_parasitics -placement
    set_max_fanout 24 [current_design]
    repair_design
    detailed_placement
}

estimate_parasitics -placement
set ::clock_tree_built [expr {$::env(CLASSES_POINT) ne "placed"}]
read_sdc constraints/bsync_func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set out [open $::env(CLASSES_OUT) w]
puts $out "classes $::env(CLASSES_POINT) $::env(CLASSES_DB) period [get_property [get_clocks clk_core] period]"
foreach {group selection} [list all {} from_macro [list -from [get_pins {*u_macro/clk0}]]] {
    foreach path [find_timing_paths -path_delay max {*}$selection -group_path_count 200000 -endpoint_path_count 1 -slack_max 2.0] {
        puts $out [format "%s %.3f %s %s" $group [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts $out "end"
close $out
