source flow/setup.tcl
read_db $::build/3_4_spares.odb
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc
read_outline_margin

set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

source flow/clock_procs.tcl
source flow/clock_tree.tcl

# clock cells
set core_mux [clock_mux core]
set half_mux [clock_mux half]
set hclk_mux [clock_mux hclk]
lassign [clock_divider] divider divider_buffer
set core_root [clock_root core]
set half_root [clock_root half]
set hclk_root [clock_root hclk]

# the root muxes, the divider and its buffer at their largest sizes, since each drives a root
foreach {inst cell} [list $core_mux mux2_8 $half_mux mux2_8 $hclk_mux mux2_8 $divider sdfxtp_4 $divider_buffer clkbuf_8] {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
}

# clk_core registers that exchange data with clk_half
# 180 in this RTL: the gearbox's 128 beat data, 12 beat attribute, 4 beat take and first,
# clear_pending, stopped_clear and count_clear_request registers, the 32 response_data registers
# of the register file, and the second stage of the clk_core reset synchronizer.
set_case_analysis 0 [get_ports test_mode]
set crossing_pins [crossing_registers]
unset_case_analysis [get_ports test_mode]
if {[llength $crossing_pins] != 180} {
    error "cts: [llength $crossing_pins] clk_core registers exchange data with clk_half, where 180 are expected"
}

# clk_core sinks
# The divider stays on the root beside it as an early, unbalanced sink, so that clk_half starts a
# divider delay after the root.
set registers {}
set crossing {}
set gates {}
set memories {}
foreach sink [take_sinks $core_root [list [$divider getName]]] {
    set inst [[lindex $sink 2] getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memories $sink
    } elseif {[string match *sdlclkp* [$master getName]]} {
        lappend gates $inst
    } elseif {"[$inst getName]/[[[lindex $sink 2] getMTerm] getName]" in $crossing_pins} {
        lappend crossing $sink
    } else {
        lappend registers $sink
    }
}

# clk_core tree
# Gated registers sit behind a gate copy and a leaf, ungated ones behind a first-level buffer and
# a leaf, each memory clock pin on a leaf of its own.
set copies [gated_subtrees $gates 24 400 12 250 clk_core_tree]
set leaves [tree_level $registers 16 150 clk_core_tree_leaf]
foreach memory $memories {
    lappend leaves {*}[tree_level [list $memory] 1 0 clk_core_tree_leaf]
}
set firsts [tree_level $leaves 8 400 clk_core_tree_first]
set hubs [tree_level [concat $copies $firsts] 12 300 clk_core_tree_hub 0]
build_sectors $core_root $hubs 8 clk_core_tree

# crossing branch
# The crossing registers hang on a branch of their own, tapped from the clk_core root beside the
# divider. Two taps there, a trunk and a region repeater stand for the divider, its buffer, the
# clk_half root mux and its trunk, so that a crossing register passes as many cells from the
# clk_core root as a clk_half register and tracks it over the corners. The branch never gets a
# delay cell.
# Each region of leaves has a repeater at its centroid, driven by a trunk of its own beside the
# taps. The trunk alone drives the long wire and the repeater the region's short ones, so that the
# repeater can slow a far region by its size where a trunk on a long wire has none to give. A
# trunk shared by the regions of one direction left a near trunk's far regions early.
lassign [$divider getLocation] x y
set tap_net $core_root
for {set stage 0} {$stage < 2} {incr stage} {
    set tap [tree_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_core_crossing_tap $x [expr {$y + 2720 * ($stage + 1)}]]
    [$tap findITerm A] connect $tap_net
    set tap_net [[$tap findITerm X] getNet]
}
set crossing_leaves [tree_level $crossing 16 300 clk_core_crossing_leaf]
build_trunks $tap_net [tree_level $crossing_leaves 8 1200 clk_core_crossing_region 0] 1 0 clk_core_crossing
if {[llength [tree_sinks $tap_net]] != [llength $crossing_pins]} {
    error "cts: the crossing branch holds [llength [tree_sinks $tap_net]] of the [llength $crossing_pins] crossing registers"
}

# clk_half and hclk trees
# Each has leaves and one repeater beside its root for each region of leaves, so clk_half has
# three stages fewer than clk_core, which the divider takes up.
build_trunks $half_root [tree_level [take_sinks $half_root] 16 150 clk_half_tree_leaf] 8 600 clk_half_tree
build_trunks $hclk_root [tree_level [take_sinks $hclk_root] 16 150 hclk_tree_leaf] 8 600 hclk_tree
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# Each tree is balanced by size toward an aim 0.1 ns ahead of its latest sink, since weaker cells
# lose more than the strong ones on the routed wires. The crossing branch is left out of it and
# then sized toward the mean clk_half sink, but never past the rest of clk_core's aim, so that the
# crossing takes no insertion from clk_core: the taps first bring the mean crossing register to
# the aim, then each trunk and leaf its own latest register, and the taps at last the latest
# crossing register, so that no trunk sized before them passes the aim. Its trunks may slew to
# 0.8 ns, so that a weak trunk can slow a near region.
# First-level cells of the rest of clk_core that still end early wait on a delay cell, and so do
# the leaves of clk_half, whose tree has no level between the trunks and the leaves. hclk's
# leaves do not: near its port they lead by less than the smallest delay cell.
set_case_analysis 0 [get_ports test_mode]
set region_cells [tree_cells_down $tap_net]
set tap_cells [lmap inst [tree_cells_down $core_root] {expr {[string match clk_core_crossing_tap_* [$inst getName]] ? $inst : [continue]}}]
set crossing_cells [concat $tap_cells $region_cells]
foreach root [list $core_root $half_root $hclk_root] {
    set aim [expr {[max_arrival [tree_sinks $root]] - 0.1}]
    dict set aims $root $aim
    set cells [lmap inst [tree_cells_down $root] {expr {$inst in $crossing_cells ? [continue] : $inst}}]
    set changed [balance_sizes $cells $aim [expr {$root eq $core_root ? 0.1 : 0.03}] 0.2 0.4]
    puts [format "balance: %d cells resized toward %.3f ns" $changed $aim]
}
set half_sinks [tree_sinks $half_root]
set crossing_aim [expr {min([mean_arrival $half_sinks], [dict get $aims $core_root])}]
set changed 0
foreach {cells figure} [list $tap_cells mean_arrival $region_cells max_arrival $tap_cells max_arrival] {
    incr changed [size_branch $cells $crossing_aim 0.2 0.8 $figure]
}
puts [format "balance: %d crossing cells resized toward %.3f ns, crossing registers %.3f to %.3f" \
    $changed $crossing_aim [min_arrival $crossing_pins] [max_arrival $crossing_pins]]
set padded [pad_first_level $core_root [dict get $aims $core_root] 0.15 clk_core_tree_delay]
puts "balance: $padded first-level cells wait on a delay cell"
set padded [pad_first_level $half_root [dict get $aims $half_root] 0.05 clk_half_tree_delay {_trunk_\d+$}]
puts "balance: $padded clk_half leaves wait on a delay cell"
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

set core_sinks [tree_sinks $core_root]
set half_sinks [tree_sinks $half_root]
set hclk_sinks [tree_sinks $hclk_root]
set_case_analysis 0 [get_ports test_mode]
puts [format "cts: %d clk_core sinks %.3f to %.3f ns, %d clk_half %.3f to %.3f, %d hclk %.3f to %.3f, crossing registers %.3f to %.3f" \
    [llength $core_sinks] [min_arrival $core_sinks] [max_arrival $core_sinks] \
    [llength $half_sinks] [min_arrival $half_sinks] [max_arrival $half_sinks] \
    [llength $hclk_sinks] [min_arrival $hclk_sinks] [max_arrival $hclk_sinks] \
    [min_arrival $crossing_pins] [max_arrival $crossing_pins]]
unset_case_analysis [get_ports test_mode]

# scan_clk branches
# In shift scan_clk reaches the three root muxes from its port in the south pin gap. The clk_core
# and clk_half muxes stand beside it, and the hclk mux at the north gap is reached by a trunk of
# clkbuf_16 repeaters at most 1,200 um apart. The clk_half and hclk branches then get delay cells
# beside their muxes until the mean arrivals of the three trees agree (R9).
set scan_port [$block findBTerm scan_clk]
set port_x [expr {[[$scan_port getBBox] xMin] / 1000.0}]
set port_y [expr {[[$scan_port getBBox] yMin] / 1000.0 + 12}]
lassign [$core_mux getLocation] x y
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins [$core_mux getName]/A1] \
    -location [list [expr {$x / 1000.0 - 6}] [expr {$y / 1000.0}]] -buffer_name scan_clk_core -net_name scan_clk_core
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins [$half_mux getName]/A1] \
    -location [list $port_x $port_y] -buffer_name scan_drive_clk_half -net_name scan_drive_clk_half
lassign [$hclk_mux getLocation] x y
set mux_x [expr {$x / 1000.0}]
set mux_y [expr {$y / 1000.0 - 6}]
set vertical [expr {abs($mux_y - $port_y)}]
set length [expr {$vertical + abs($mux_x - $port_x)}]
set repeaters [expr {int(ceil($length / 1200.0))}]
set load [get_pins [$hclk_mux getName]/A1]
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
foreach {mux sinks} [list [$half_mux getName] $half_sinks [$hclk_mux getName] $hclk_sinks] {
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

# east_clk
# The port buffer stays on the clk_half leaf that the tree gave it, so east_clk leaves with the
# clk_half registers in func and with scan_clk in shift, where the shift constraints make the port
# a clock of its own and judge no hold there.
set east_buffer [[driver_of [[$block findBTerm east_clk] getNet]] getInst]
set east_pin [get_pins [$east_buffer getName]/X]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
puts [format "cts: east_clk leaves %.3f ns in shift against a mean of %.3f at the registers" \
    [get_property $east_pin arrival_max_rise] [mean_arrival [concat $core_sinks $half_sinks $hclk_sinks]]]
set_case_analysis 0 [get_ports test_mode]
puts [format "cts: east_clk leaves %.3f ns in func, clk_half registers %.3f to %.3f" \
    [get_property $east_pin arrival_max_rise] [min_arrival $half_sinks] [max_arrival $half_sinks]]
unset_case_analysis [get_ports test_mode]

# the scan_clk branches stay as built
foreach inst [$block getInsts] {
    if {![regexp {^(scan_clk_core|scan_drive_|scan_trunk_|scan_delay_)} [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/X]]
}
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement

# the roots and the divider stay as sized
set_dont_touch [get_cells [lmap inst [list $core_mux $half_mux $hclk_mux $divider $divider_buffer] {$inst getName}]]

# constraints against the built tree
# the port budgets follow the mean arrival at the registers only once the tree is marked built
set ::clock_tree_built 1
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc
read_outline_margin
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long wires get repeaters while nothing is routed, sized for slew by the repair. The limit is
# set by the side-area antenna rule on met4, which sign-off reads and the router's own check
# undercounts: a 632 um met4 run into an inv_1 with one diode read 4,096 against 2,952, so
# about 450 um is the longest run that the smallest gate bears.
repair_design -max_wire_length 450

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
set hold_cells [open $::build/4_1_cts.hold_cells.txt w]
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
report_stage_timing $::build/4_1_cts
source flow/clock_figures.tcl
report_clock_figures $::build/4_1_cts.clock_figures.txt "4_1_cts, placed wires"
source flow/run_figures.tcl
report_run_figures $::build/4_1_cts "4_1_cts, placed wires" $::build/4_1_cts.hold_cells.txt

save_stage 4_1_cts
