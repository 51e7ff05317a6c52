source flow/setup.tcl
read_db build/bsync/3_3_place.odb
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc

set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

source flow/clock_procs.tcl

# divider off the tree
# Its register joins the clk_core trunk as an early tap once the tree stands, so that clk_half
# starts a divider delay ahead and its leaves land beside the clk_core registers (R1). The
# divider's reset and stop registers stay ordinary sinks, since in shift they lie on port paths
# and must sit near the mean arrival.
set divider [$block findInst {u_clk_div.divided$_DFF_P_}]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect

# trees
# scan_clk feeds only the three root muxes; its branches are built below by hand
set_cts_config -skip_nets scan_clk
# the divider's buffer drives the clk_half mux beside it directly
set_cts_config -skip_nets [[[[$block findInst u_clk_div.u_buf] findITerm X] getNet] getName]
set tree_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : {}}]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_size 30 -sink_clustering_max_diameter 250 {*}$tree_options
estimate_parasitics -placement

set core_root [[[$block findInst u_clk_mux_core.u_cell] findITerm X] getNet]
set half_root [[[$block findInst u_clk_mux_half.u_cell] findITerm X] getNet]
set hclk_root [[[$block findInst u_clk_mux_hclk.u_cell] findITerm X] getNet]
set core_sinks [tree_sinks $core_root]
set half_sinks [tree_sinks $half_root]
set hclk_sinks [tree_sinks $hclk_root]

# clk_core registers that exchange data with clk_half
set crossing_core [crossing_registers]
puts "cts: [llength $core_sinks] clk_core, [llength $half_sinks] clk_half, [llength $hclk_sinks] hclk sinks, [llength $crossing_core] clk_core crossing registers"

# early tap
# The twelve clk_core tree nets nearest the divider among those that reach 0.8 to 2.2 ns are
# tried as its clock, and the one that brings the mean clk_half leaf nearest the mean clk_core
# crossing register is kept.
set_case_analysis 0 [get_ports test_mode]
lassign [$divider getLocation] divider_x divider_y
set candidates {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || $net eq $core_root} continue
    set inst [$driver getInst]
    if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
    set tap_arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$tap_arrival < 0.8 || $tap_arrival > 2.2} continue
    if {[lsearch -exact $core_sinks [lindex [tree_sinks $net] 0]] < 0} continue
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $divider_x) + abs($y - $divider_y)}] $net]
}
set core_mean [mean_arrival $crossing_core]
set best ""
set best_gap 1e9
foreach entry [lrange [lsort -integer -index 0 $candidates] 0 11] {
    set net [lindex $entry 1]
    $divider_clock connect $net
    estimate_parasitics -placement
    set half_mean [mean_arrival $half_sinks]
    set gap [expr {abs($half_mean - $core_mean)}]
    puts [format "cts: tap %s gives clk_half leaves %.3f ns" [$net getName] $half_mean]
    if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
    }
    $divider_clock disconnect
}
if {$best eq ""} { error "no clk_core tree net for the divider" }
$divider_clock connect $best
# a buffer beside the divider keeps the long tap wire off its clock pin
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins {u_clk_div.divided$_DFF_P_/CLK}] \
    -location [list [expr {$divider_x / 1000.0}] [expr {$divider_y / 1000.0 + 5.44}]] \
    -buffer_name divider_tap -net_name divider_tap
estimate_parasitics -placement
puts [format "cts: divider on %s, clk_half leaves %.3f ns mean against %.3f for clk_core, %.3f latest" \
    [$best getName] [mean_arrival $half_sinks] $core_mean [max_arrival $half_sinks]]

# scan_clk branches
# In shift scan_clk reaches the clk_half and hclk muxes directly while clk_core's tree is the
# deepest, so those two branches get delay cells beside their muxes until the mean arrivals of
# the three trees agree (R9).
set scan_port [$block findBTerm scan_clk]
set port_x [expr {[[$scan_port getBBox] xMin] / 1000.0}]
set port_y [expr {[[$scan_port getBBox] yMin] / 1000.0 + 12}]
lassign [[$block findInst u_clk_mux_core.u_cell] getLocation] x y
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins u_clk_mux_core.u_cell/A1] \
    -location [list [expr {$x / 1000.0 - 6}] [expr {$y / 1000.0}]] -buffer_name scan_clk_core -net_name scan_clk_core
foreach mux {u_clk_mux_half.u_cell u_clk_mux_hclk.u_cell} {
    set name [lindex [split $mux .] 0]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $mux/A1] \
        -location [list $port_x $port_y] -buffer_name scan_drive_$name -net_name scan_drive_$name
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set stage_count 0
foreach {mux sinks} [list u_clk_mux_half.u_cell $half_sinks u_clk_mux_hclk.u_cell $hclk_sinks] {
    set select [$block findInst $mux]
    lassign [$select getLocation] x y
    set here [list [expr {$x / 1000.0 - 6}] [expr {$y / 1000.0}]]
    set cell sky130_fd_sc_hd__clkbuf_8
    for {set stage 0} {$stage < 16} {incr stage} {
        estimate_parasitics -placement
        set gap [expr {[mean_arrival $core_sinks] - [mean_arrival $sinks]}]
        if {$stage > 0 && $gap < 0.15} break
        insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/A1] -location $here \
            -buffer_name scan_delay_[lindex [split $mux .] 0]_$stage -net_name scan_delay_[lindex [split $mux .] 0]_$stage
        set cell sky130_fd_sc_hd__clkdlybuf4s25_2
        incr stage_count
    }
    estimate_parasitics -placement
    puts [format "cts: shift arrival at %s leaves %.3f ns against %.3f for clk_core" $mux [mean_arrival $sinks] [mean_arrival $core_sinks]]
}
puts "cts: $stage_count cells on the scan_clk branches"

# east_clk in shift
# The port hangs on the clk_half root, ahead of the tree, and in shift its hold is judged
# against the mean scan_clk arrival at the registers, so it gets delay cells until its late
# arrival lies 0.7 ns after that mean. The early and late derates part the two by 10% of about
# 4.5 ns at ss, and 0.25 ns are kept in hand.
set all_sinks [concat $core_sinks $half_sinks $hclk_sinks]
set east_buffer [[driver_of [[$block findBTerm east_clk] getNet]] getInst]
lassign [$east_buffer getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
    estimate_parasitics -placement
    set shortfall [expr {[mean_arrival $all_sinks] + 0.7 - [get_property [get_pins [$east_buffer getName]/X] arrival_max_rise]}]
    if {$shortfall <= 0} break
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_2 -load_pins [get_pins [$east_buffer getName]/A] \
        -location [list [expr {$x / 1000.0 - 6}] [expr {$y / 1000.0}]] -buffer_name east_clk_delay_$stage -net_name east_clk_delay_$stage
}
puts [format "cts: east_clk leaves %.3f ns in shift against %.3f at the registers, after %d delay cells" \
    [get_property [get_pins [$east_buffer getName]/X] arrival_max_rise] [mean_arrival $all_sinks] $stage]
unset_case_analysis [get_ports test_mode]
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement

# constraints against the built tree
# the port budgets follow the mean arrival at the registers only once the tree is marked built
set ::clock_tree_built 1
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long wires get repeaters while nothing is routed: runs of over a millimetre on met4 broke
# the side-area antenna rule that sign-off reads, which diodes alone did not cure
repair_design -max_wire_length 300

# an input port whose first load stands far off gets a buffer beside the pin, for the same rule
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match *clk* [$net getName]]} continue
    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set far 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > 150000} { set far 1 }
    }
    if {!$far} continue
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x, [$core xMin] + 5000), [$core xMax] - 5000) / 1000.0}]
    set y [expr {min(max($pin_y, [$core yMin] + 5000), [$core yMax] - 5000) / 1000.0}]
    # plain names, since a bus index inside an instance name breaks the match of the parasitics
    set name port_[string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $buffer_master -net $net -location [list $x $y] \
        -buffer_name $name -net_name $name]
    # kept through the repairs, which would otherwise drive the long wire from the pin again
    set_dont_touch $buffer
}
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement

# setup, then hold at ss and ff
# A margin of 0.1 ns on placed wires leaves the repair on extracted wires little to do; there
# 0.03 ns served, since sign-off's worst hold came within 15 ps of the flow's own figure.
repair_timing -setup -setup_margin 0.0
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8
set hold_cells [open build/bsync/4_1_cts.hold_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { puts $hold_cells [$inst getName] }
}
close $hold_cells
repair_timing -setup -setup_margin 0.0

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -corner ss_100C_1v60
report_clock_latency -corner ff_n40C_1v95
source flow/report_timing.tcl
report_stage_timing build/bsync/4_1_cts

save_stage 4_1_cts
