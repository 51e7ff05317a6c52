source flow/setup.tcl
read_db $::build/5_4_power.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
source flow/clock_procs.tcl
source flow/power_procs.tcl
set corner_names {ss_100C_1v60 ss ff_n40C_1v95 ff tt_025C_1v80 tt}

# The divider is the one register on the clk_core root net, whose driver is the kit's largest mux,
# so its clock slew follows the net's whole load, and the sign-off judges it at tt against 150 ps.
# The trunks of the clk_core tree are set beside the root mux, so that each trunk's own output
# carries the long wire to its sector, and the changed nets are routed again.
set slew_limit 0.150

proc register_slew_at {root corner} {
    set worst 0.0
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] findITerm Q] eq "NULL"} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        sta::redirect_string_begin
        report_checks -through $pin -corner $corner -path_delay max -fields {slew} -digits 4 -format full
        set text [sta::redirect_string_end]
        set slew ""
        foreach line [split $text \n] {
            if {[string match "*[get_full_name $pin] (*" $line]} { set slew [lindex $line 0] }
        }
        if {![string is double -strict $slew]} {
            error "root: no slew of [get_full_name $pin] at $corner in the timer's report"
        }
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst == 0.0} { error "root: no register on the clk_core root net [$root getName]" }
    return $worst
}

set root [clock_root core]
set driver [[driver_of $root] getInst]
set trunks {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [regexp {^clk_core_tree_trunk_\d+_\d+$} [[$iterm getInst] getName]]} {
        lappend trunks [$iterm getInst]
    }
}
if {![llength $trunks]} { error "root: no trunk of the clk_core tree on [$root getName]" }

extract_corners 5_5_root
read_constraints func
set before [register_slew_at $root tt_025C_1v80]
lassign [$driver getLocation] root_x root_y
set spread 0.0
foreach inst $trunks {
    lassign [$inst getLocation] x y
    set spread [expr {max($spread, (abs($x - $root_x) + abs($y - $root_y)) / 1000.0)}]
}
puts [format "root: %d trunks up to %.1f um from %s, register clock slew %.4f ns at tt" \
    [llength $trunks] $spread [$driver getName] $before]

# trunks beside the root driver
# Every other cell is locked, so that only the trunks move, to the free sites nearest the root.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $trunks $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $trunks {
    $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth] / 2}] $root_y
}
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set spread 0.0
foreach inst $trunks {
    lassign [$inst getLocation] x y
    set spread [expr {max($spread, (abs($x - $root_x) + abs($y - $root_y)) / 1000.0)}]
}
puts [format "root: trunks now up to %.1f um from the root driver" $spread]

# the root net and the trunks' outputs routed again
set nets [list $root]
foreach inst $trunks { lappend nets [[$inst findITerm X] getNet] }
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
detailed_route -output_drc $::build/5_5_root.drc.rpt -verbose 1
for {set pass 1} {$pass <= 4} {incr pass} {
    set cell_count [llength [$block getInsts]]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    set new_cells [expr {[llength [$block getInsts]] - $cell_count}]
    puts "root: antenna pass $pass on the detailed routes, $new_cells diodes and load gates"
    detailed_route -output_drc $::build/5_5_root.drc.rpt -verbose 1
    if {!$new_cells} break
}
if {$new_cells} { error "root: antennas still over the margin after four passes" }
check_antennas -report_file $::build/5_5_root.antenna.rpt

# setup that the moved trunks took under the stage's margins, repaired on the new wires as the
# power stage repairs it
extract_corners 5_5_root
read_constraints func
set worst [worst_slack max ss_100C_1v60]
set memory [memory_worst]
puts [format "root: setup at ss %.3f ns, %.3f ns with the macros at %.2f" $worst $memory $memory_late_derate]
if {$worst < $setup_margin || $memory < $memory_setup_margin} {
    set sizes [all_sizes]
    global_route -start_incremental
    repair_setup_margins
    puts "root: [route_changes $sizes 5_5_root] cells resized or added for setup"
    extract_corners 5_5_root
    read_constraints func
    puts [format "root: setup at ss %.3f ns, %.3f ns with the macros at %.2f" \
        [worst_slack max ss_100C_1v60] [memory_worst] $memory_late_derate]
}

set after [register_slew_at $root tt_025C_1v80]
puts [format "root: register clock slew %.4f ns at tt, limit %.3f" $after $slew_limit]
if {$after > $slew_limit} { error [format "root: register clock slew %.4f ns at tt over %.3f" $after $slew_limit] }

save_stage 5_5_root
