source flow/setup.tcl
read_db $::build/4_2_shift_hold.odb
set ::clock_tree_built 1
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc
read_outline_margin
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# signals on met1 to met4; met4 and met5 carry the grid
set_routing_layers -signal met1-met4 -clock met3-met4

# The channels between the SRAMs and the sequence table's read multiplexer crowd met1 and met2,
# so those layers give up more of their tracks to the estimate than the upper ones.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set_placement_padding -masters $npc_edge_masters -left 1 -right 1
global_route -congestion_iterations 100 -congestion_report_file $::build/5_1_route.congestion.rpt

# repair on the global routes; the constraints are read again on these wires, since their port
# budgets take the mean clock arrival when they are read, and the hold cells join the list that
# the reports read
estimate_parasitics -global_routing
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc
read_outline_margin
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
set hold_cells [open $::build/5_1_route.hold_cells.txt w]
puts -nonewline $hold_cells [read [open $::build/4_2_shift_hold.hold_cells.txt]]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { puts $hold_cells [$inst getName] }
}
close $hold_cells
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source flow/report_timing.tcl
report_stage_timing $::build/5_1_global_route
source flow/clock_procs.tcl
source flow/clock_figures.tcl
source flow/run_figures.tcl
report_run_figures $::build/5_1_global_route "5_1_route, global routes" $::build/5_1_route.hold_cells.txt
report_clock_figures $::build/5_1_global_route.clock_figures.txt "5_1_route, global routes"
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc
read_outline_margin

# antennas at 90% of the allowed ratios; the layout tool reads the rule's ratios from the platform's
# cell LEF, and the rest is room for the routes after the last pass (Closure of the known risks,
# section Route mend)
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -output_drc $::build/5_1_route.drc.rpt -verbose 1

# The detailed routes can carry a net past the margin that its global route kept, so the repair
# runs again on them until a pass adds nothing. Each pass is routed, since the repair also draws
# bridges on detailed routes without adding a cell.
for {set pass 1} {$pass <= 4} {incr pass} {
    set cell_count [llength [$block getInsts]]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    set new_cells [expr {[llength [$block getInsts]] - $cell_count}]
    puts "route: antenna pass $pass on the detailed routes, $new_cells diodes and load gates"
    detailed_route -output_drc $::build/5_1_route.drc.rpt -verbose 1
    if {!$new_cells} break
}
if {$new_cells} { error "route: antennas still over the margin after four passes" }
check_antennas -report_file $::build/5_1_route.antenna.rpt

save_stage 5_1_route
