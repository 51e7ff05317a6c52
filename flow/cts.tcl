source flow/setup.tcl
read_db build/bsync/3_3_place.odb
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc

set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

source flow/clock_procs.tcl

# gate copies
source flow/gate_copies.tcl
copy_clock_gates 6 150

# trees
# The divider stays on the clk_core root beside it as an early, unbalanced sink, so that clk_half
# starts a divider delay after the root and its tree runs from the south pin gap to its sinks.
source flow/clock_tree.tcl
set divider {u_clk_div.divided$_DFF_P_}
set core_root [[[$block findInst u_clk_mux_core.u_cell] findITerm X] getNet]
set half_root [[[$block findInst u_clk_mux_half.u_cell] findITerm X] getNet]
set hclk_root [[[$block findInst u_clk_mux_hclk.u_cell] findITerm X] getNet]

set registers {}
set gates {}
set memories {}
foreach sink [take_sinks $core_root [list $divider]] {
    set master [[[lindex $sink 2] getInst] getMaster]
    if {[$master isBlock]} {
        lappend memories $sink
    } elseif {[string match *sdlclkp* [$master getName]]} {
        lappend gates $sink
    } else {
        lappend registers $sink
    }
}
# leaves: the ungated registers in groups, and each memory clock pin on a buffer of its own, so
# that they stand at the level of the gate copies
# the root muxes, the divider and its buffer at their largest sizes, since each drives a root
foreach {name cell} {
    u_clk_mux_core.u_cell mux2_8 u_clk_mux_half.u_cell mux2_8 u_clk_mux_hclk.u_cell mux2_8
    u_clk_div.divided$_DFF_P_ sdfxtp_4 u_clk_div.u_buf clkbuf_8
} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
}
set level_one [tree_level $registers 16 150 clk_core_leaf]
foreach memory $memories {
    lappend level_one {*}[tree_level [list $memory] 1 0 clk_core_memory_[llength $level_one]]
}
build_tree $core_root [concat $level_one $gates] {{10 300} {10 600}} clk_core_tree 1200 1
build_tree $half_root [take_sinks $half_root] {{16 150} {8 600}} clk_half_tree 1200 1
build_tree $hclk_root [take_sinks $hclk_root] {{16 150} {8 600}} hclk_tree 1200
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]

# balance
# Hubs whose sinks end early wait at their inputs, and so do clk_core's first-level buffers. Then
# the clk_core registers that exchange data with clk_half wait on cells of their own until they
# lie 0.1 ns ahead of the mean clk_half sink, which starts a divider later, but never past
# 3.48 ns with the derates: clk_core's 3.5 ns target is 3.675 ns with them, and the routed tree
# and the delay cells' steps take up to 0.1 ns each.
set_case_analysis 0 [get_ports test_mode]
foreach tree {clk_core_tree clk_half_tree hclk_tree} {
    dict set aims $tree [balance_hubs $tree 0.12]
}
balance_level clk_core_tree 1 0.15 [dict get $aims clk_core_tree]
estimate_parasitics -placement
set crossing_core [crossing_registers]
set half_sinks [tree_sinks $half_root]
set aim [expr {min([mean_arrival $half_sinks] - 0.1, 3.48)}]
delay_pins $crossing_core $aim 0.1 crossing_delay
unset_case_analysis [get_ports test_mode]
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement
foreach root [list $core_root $half_root $hclk_root] { keep_tree $root }
estimate_parasitics -placement

set core_sinks [tree_sinks $core_root]
set half_sinks [tree_sinks $half_root]
set hclk_sinks [tree_sinks $hclk_root]
set crossing_core [crossing_registers]
set_case_analysis 0 [get_ports test_mode]
puts [format "cts: %d clk_core sinks %.3f to %.3f ns, %d clk_half %.3f to %.3f, %d hclk %.3f to %.3f, crossing registers %.3f to %.3f" \
    [llength $core_sinks] [min_arrival $core_sinks] [max_arrival $core_sinks] \
    [llength $half_sinks] [min_arrival $half_sinks] [max_arrival $half_sinks] \
    [llength $hclk_sinks] [min_arrival $hclk_sinks] [max_arrival $hclk_sinks] \
    [min_arrival $crossing_core] [max_arrival $crossing_core]]
unset_case_analysis [get_ports test_mode]

# scan_clk branches
# In shift scan_clk reaches the three root muxes from its port in the south pin gap. The clk_core
# and clk_half muxes stand beside it, and the hclk mux at the north gap is reached by a trunk of
# clkbuf_16 repeaters at most 1,200 um apart. The clk_half and hclk branches then get delay cells
# beside their muxes until the mean arrivals of the three trees agree (R9).
set scan_port [$block findBTerm scan_clk]
set port_x [expr {[[$scan_port getBBox] xMin] / 1000.0}]
set port_y [expr {[[$scan_port getBBox] yMin] / 1000.0 + 12}]
lassign [[$block findInst u_clk_mux_core.u_cell] getLocation] x y
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins u_clk_mux_core.u_cell/A1] \
    -location [list [expr {$x / 1000.0 - 6}] [expr {$y / 1000.0}]] -buffer_name scan_clk_core -net_name scan_clk_core
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins u_clk_mux_half.u_cell/A1] \
    -location [list $port_x $port_y] -buffer_name scan_drive_u_clk_mux_half -net_name scan_drive_u_clk_mux_half
lassign [[$block findInst u_clk_mux_hclk.u_cell] getLocation] x y
set mux_x [expr {$x / 1000.0}]
set mux_y [expr {$y / 1000.0 - 6}]
set vertical [expr {abs($mux_y - $port_y)}]
set length [expr {$vertical + abs($mux_x - $port_x)}]
set repeaters [expr {int(ceil($length / 1200.0))}]
set load [get_pins u_clk_mux_hclk.u_cell/A1]
for {set step [expr {$repeaters - 1}]} {$step >= 0} {incr step -1} {
    set along [expr {$length * $step / $repeaters}]
    if {$along <= $vertical} {
        set here [list $port_x [expr {$port_y + ($mux_y > $port_y ? 1 : -1) * $along}]]
    } else {
        set here [list [expr {$port_x + ($mux_x > $port_x ? 1 : -1) * ($along - $vertical)}] $mux_y]
    }
    set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $load -location $here \
        -buffer_name scan_trunk_hclk_$step -net_name scan_trunk_hclk_$step]
    set load [get_pins [get_full_name $repeater]/A]
}
set_case_analysis 1 [get_ports test_mode]
set stage_count 0
foreach {mux sinks} [list u_clk_mux_half.u_cell $half_sinks u_clk_mux_hclk.u_cell $hclk_sinks] {
    set select [$block findInst $mux]
    lassign [$select getLocation] x y
    set here [list [expr {$x / 1000.0 - 6}] [expr {$y / 1000.0}]]
    for {set stage 0} {$stage < 16} {incr stage} {
        estimate_parasitics -placement
        set gap [expr {[mean_arrival $core_sinks] - [mean_arrival $sinks]}]
        if {$gap < 0.12} break
        insert_buffer -buffer_cell sky130_fd_sc_hd__[delay_cell [expr {$gap - 0.06}]] -load_pins [get_pins $mux/A1] -location $here \
            -buffer_name scan_delay_[lindex [split $mux .] 0]_$stage -net_name scan_delay_[lindex [split $mux .] 0]_$stage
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
unset_dont_touch [get_nets -of_objects [get_pins [$east_buffer getName]/A]]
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

# the scan_clk branches and the east_clk delay cells stay as built
foreach inst [$block getInsts] {
    if {![regexp {^(scan_clk_core|scan_drive_|scan_trunk_|scan_delay_|east_clk_delay_)} [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/X]]
}
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement

# the roots and the divider stay as sized
set_dont_touch [get_cells {u_clk_mux_core.u_cell u_clk_mux_half.u_cell u_clk_mux_hclk.u_cell u_clk_div.divided$_DFF_P_ u_clk_div.u_buf}]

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
source flow/clock_figures.tcl
report_clock_figures build/bsync/4_1_cts.clock_figures.txt "4_1_cts, placed wires"

save_stage 4_1_cts
