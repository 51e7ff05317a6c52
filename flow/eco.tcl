source flow/setup.tcl

# two rounds: func on the flow's constraints, then shift on its own, since the flow's constraints
# give the shift ports no delays and keep the reset crossings out of hold
set mode $::env(ECO_MODE)
set from [dict get {func 5_1_route shift 5_2_eco} $mode]
set stage [dict get {func 5_2_eco shift 5_3_eco} $mode]
read_db $::build/$from.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
source flow/clock_procs.tcl

# extracted wires at the slow corner's rules for setup, the fast one's for hold; they are read
# before the constraints, whose port budgets take the mean clock arrival when they are read
extract_parasitics -ext_model_file $rc_rule_file(ss_100C_1v60)
write_spef $::build/$stage.ss.spef
read_spef -corner ss_100C_1v60 $::build/$stage.ss.spef
extract_parasitics -ext_model_file $rc_rule_file(ff_n40C_1v95)
write_spef $::build/$stage.ff.spef
read_spef -corner ff_n40C_1v95 $::build/$stage.ff.spef

set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc constraints/bsync_flow.sdc
    read_sdc constraints/bsync_lockups.sdc
    read_outline_margin
} else {
    read_sdc constraints/bsync_shift.sdc
}
set_propagated_clock [all_clocks]

# repair the last misses; cells that stay unchanged are locked, so only new and resized ones move
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# the shift round first mends the scan order where a synchronizer's first stage ends its run before
# a lockup latch (flow/scan_reorder.tcl); its new links are then timed and repaired with the rest
set reorder_nets {}
if {$mode eq "shift"} {
    source flow/scan_reorder.tcl
}

# clock balance on extracted wires
# A clock pin that leads the latest register of its tree by more than the tree's window gets a
# buffer ahead of it, the whole leaf where all its loads are early. Arrivals carry the 5% late
# derate, as the clock report's skew does. clk_core's window is the 0.6 ns skew target less
# 0.25 ns kept in hand (doc/clocks.rst, Balance). The crossing registers are left out of it:
# their branch is sized again, as at the clock stage, toward the mean clk_half sink but never past
# the latest of the other clk_core registers, less 0.03 ns, and never gets a delay cell. clk_half
# and hclk keep their tree stage balance, but a clk_half pad that the routed trunks carried past
# the latest unpadded clk_half sink is made stronger or taken out, and a clk_half leaf that ends
# late is sized again. The trees are freed for it and kept again after.
if {$mode eq "func"} {
    source flow/clock_tree.tcl
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} { $net setDoNotTouch 0 }
    }
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [string match *clk*buf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 0 }
    }
    set_case_analysis 0 [get_ports test_mode]
    set crossing_core [crossing_registers]
    if {[llength $crossing_core] != 180} {
        error "eco: [llength $crossing_core] clk_core registers exchange data with clk_half, where 180 are expected"
    }

    # slew on the routed wires, at ss, with the clock stage's limits: 0.20 ns at a cell that
    # drives registers or memories, 0.40 ns elsewhere and 0.80 ns on the crossing branch's other
    # cells (taps, trunks and region repeaters)
    set branch {}
    set rest {}
    foreach root [list [clock_root core] [clock_root half] [clock_root hclk]] {
        foreach inst [tree_cells_down $root] {
            if {[string match clk_core_crossing_* [$inst getName]]} { lappend branch $inst } else { lappend rest $inst }
        }
    }
    set mended [expr {[mend_slews $rest 0.2 0.4] + [mend_slews $branch 0.2 0.8]}]
    puts "eco: $mended clock cells made stronger for their slew on the routed wires"
    set delayed 0
    set removed 0
    foreach {clock window} [list core [expr {0.6 - 0.25}]] {
        set pins [lmap pin [tree_sinks [clock_root $clock]] {expr {$pin in $crossing_core ? [continue] : $pin}}]
        set registers [lmap pin $pins {expr {[[[$block findInst [file dirname $pin]] getMaster] isBlock] ? [continue] : $pin}}]
        # three passes, each on the arrivals that the cells of the last one give, all aimed at the
        # latest register before any cell, so that no pass chases one that overshot
        set latest [max_arrival $registers]
        dict set latests $clock $latest
        for {set pass 0} {$pass < 3} {incr pass} {
            set early_pins {}
            foreach pin $pins {
                if {[get_property [get_pins $pin] arrival_max_rise] < $latest - $window} { lappend early_pins $pin }
            }
            if {![llength $early_pins]} break
            set groups {}
            foreach pin $early_pins {
                set driver [driver_of [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]]
                dict lappend groups [[$driver getInst] getName] $pin
            }
            dict for {driver group} $groups {
                set inst [$block findInst $driver]
                set loads -1
                if {[string match *clkbuf* [[$inst getMaster] getName]]} {
                    set loads 0
                    foreach iterm [[[$inst findITerm X] getNet] getITerms] { if {[$iterm isInputSignal]} { incr loads } }
                }
                if {$loads == [llength $group]} {
                    # every load of the leaf is early: the leaf itself waits
                    lassign [$inst getLocation] x y
                    set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins $driver/A] \
                        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 2.72}]] \
                        -buffer_name clock_delay -net_name clock_delay]
                } else {
                    lassign [centroid [lmap pin $group {
                        set box [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getBBox]
                        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                    }]] x y
                    # sized for sign-off's 150 ps limit on clock slew at tt
                    set size [expr {[llength $group] <= 2 ? "clkbuf_4" : [llength $group] <= 6 ? "clkbuf_8" : "clkbuf_16"}]
                    set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__$size -load_pins [get_pins $group] \
                        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                        -buffer_name clock_delay -net_name clock_delay]
                }
                if {[settle_delay [$block findInst [get_full_name $cell]] $group $latest]} { incr delayed } else { incr removed }
            }
            puts [format "eco: clk_%s pass %d, %d clock pins over %.3f ns ahead of the latest at %.3f ns" \
                $clock $pass [llength $early_pins] $window $latest]
        }
    }
    # a clk_half leaf whose pad the routed trunks carried past the latest unpadded leaf gets a
    # stronger pad, or none
    set half_pads {}
    foreach inst [tree_cells_down [clock_root half]] {
        if {[string match clk_half_tree_delay* [$inst getName]]} { lappend half_pads $inst }
    }
    set padded_sinks {}
    foreach pad $half_pads { lappend padded_sinks {*}[tree_sinks [[$pad findITerm X] getNet]] }
    set half_cap [max_arrival [lmap pin [tree_sinks [clock_root half]] {expr {$pin in $padded_sinks ? [continue] : $pin}}]]
    set half_kept 0
    foreach pad $half_pads {
        incr half_kept [settle_delay $pad [tree_sinks [[$pad findITerm X] getNet]] $half_cap]
    }
    puts [format "eco: %d of %d clk_half pads kept within the latest unpadded clk_half sink at %.3f ns" \
        $half_kept [llength $half_pads] $half_cap]

    # a clk_half leaf whose registers the routed trunks carried more than 0.1 ns past the mean
    # clk_half sink is sized toward that bound, since its trunk has no size left to give
    set half_bound [expr {[mean_arrival [tree_sinks [clock_root half]]] + 0.1}]
    set late_leaves {}
    foreach inst [tree_cells_down [clock_root half]] {
        if {![string match clk_half_tree_leaf_* [$inst getName]]} continue
        if {[max_arrival [tree_sinks [[$inst findITerm X] getNet]]] > $half_bound} { lappend late_leaves $inst }
    }
    set late_resized [size_branch $late_leaves $half_bound 0.2 0.8]
    puts [format "eco: %d of %d clk_half leaves past %.3f ns resized" $late_resized [llength $late_leaves] $half_bound]

    set tap_cells {}
    set region_cells {}
    foreach inst [tree_cells_down [clock_root core]] {
        if {[string match clk_core_crossing_tap_* [$inst getName]]} {
            lappend tap_cells $inst
        } elseif {[string match clk_core_crossing_* [$inst getName]]} {
            lappend region_cells $inst
        }
    }
    set half_mean [mean_arrival [tree_sinks [clock_root half]]]
    set crossing_aim [expr {min($half_mean, [dict get $latests core]) - 0.03}]

    # The first tap hangs on the clk_core root net beside the divider, the one register there, so a
    # larger tap loads that register's clock pin. On the release build of 1.6 a clkbuf_16 tap took
    # it to 150.8 ps at tt against the specification's 150 ps, so a tap is stepped back down where
    # the sizing takes a register pin on its input net past the leaf limit or past its slew before.
    set tap_loads {}
    foreach inst $tap_cells {
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [$load findITerm Q] ne "NULL"} {
                lappend tap_loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    proc tap_load_slew {pins} {
        set worst 0.0
        foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] }
        return $worst
    }
    set tap_bound [expr {max(0.2, [tap_load_slew $tap_loads])}]

    set resized 0
    foreach {cells figure} [list $tap_cells mean_arrival $region_cells max_arrival $tap_cells max_arrival] {
        incr resized [size_branch $cells $crossing_aim 0.2 0.8 $figure]
    }
    set sizes {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
    foreach inst $tap_cells {
        while {[tap_load_slew $tap_loads] > $tap_bound + 1e-4} {
            set size [lsearch $sizes [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]]
            if {$size <= 0} break
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $sizes [expr {$size - 1}]]]
        }
    }
    puts [format "eco: crossing taps %s, register clock pins on their input nets %.3f ns at ss, bound %.3f" \
        [join [lmap inst $tap_cells {[$inst getMaster] getName}]] [tap_load_slew $tap_loads] $tap_bound]
    puts [format "eco: %d clock cells for balance, %d taken back for passing the latest, %d crossing cells resized toward %.3f ns, crossing registers %.3f to %.3f" \
        $delayed $removed $resized $crossing_aim [min_arrival $crossing_core] [max_arrival $crossing_core]]

    # the balance cells drive leaf wires that are routed only below, so they are judged by their
    # timed slew and by the wire model's load
    set added {}
    foreach root [list [clock_root core] [clock_root half] [clock_root hclk]] {
        foreach inst [tree_cells_down $root] {
            if {![dict exists $before [$inst getName]]} { lappend added $inst }
        }
    }
    puts "eco: [mend_slews $added 0.2 0.4 1] of [llength $added] balance cells made stronger for their slew"
    unset_case_analysis [get_ports test_mode]
    foreach clock {core half hclk} {
        keep_tree [clock_root $clock]
    }
}

# scan_clk branches
# The func round's clock balance moves each tree, so the shift round aligns the branches again:
# a tree whose midpoint, halfway between its earliest and latest sink, lies over 0.12 ns ahead of
# the latest tree's midpoint gets delay cells ahead of its root mux, sized to the gap (R9).
if {$mode eq "shift"} {
    source flow/clock_tree.tcl
    set roots {}
    foreach clock {core half hclk} {
        dict set roots [[clock_mux $clock] getName] [tree_sinks [clock_root $clock]]
    }
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set means {}
        dict for {mux sinks} $roots { dict set means $mux [expr {([min_arrival $sinks] + [max_arrival $sinks]) / 2}] }
        set aim [tcl::mathfunc::max {*}[dict values $means]]
        set count 0
        dict for {mux mean} $means {
            set gap [expr {$aim - $mean}]
            if {$gap < 0.12} continue
            set input [[$block findInst $mux] findITerm A1]
            [$input getNet] setDoNotTouch 0
            [$block findInst $mux] setDoNotTouch 0
            lassign [[$block findInst $mux] getLocation] x y
            set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__[delay_cell [expr {$gap - 0.06}]] -load_pins [get_pins $mux/A1] \
                -location [list [expr {$x / 1000.0 - 6}] [expr {$y / 1000.0}]] -buffer_name scan_delay -net_name scan_delay]
            set_dont_touch $cell
            [$block findInst $mux] setDoNotTouch 1
            incr count
        }
        incr added $count
        puts [format "eco: shift pass %d, %d trees over 0.12 ns ahead of the latest midpoint %.3f ns" $pass $count $aim]
        if {!$count} break
    }
    foreach inst [$block getInsts] {
        if {[string match scan_delay* [$inst getName]]} {
            [[$inst findITerm X] getNet] setDoNotTouch 1
            [[$inst findITerm A] getNet] setDoNotTouch 1
        }
    }
}

# a margin on loads, since the antenna diodes that follow add to them, and on setup, since the
# clock cells above reach their registers only through the wires routed below; 0.1 ns covered
# the gate enables, whose copies are clocked a gate and a leaf ahead of their registers
if {$mode eq "func"} {
    repair_design -cap_margin 20 -slew_margin 10
    repair_timing -setup -setup_margin 0.1
}
set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
# the power stage's hold margin, so that the release keeps 0.10 ns at ff in each mode
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 8

set new_hold {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} { lappend new_hold [$inst getName] }
}

# A hold cell on a port's own net goes beside the pin, so that the wire from the pin stays short,
# since sign-off's antenna check counts no diode at a pin of the block.
set core [$block getCoreArea]
foreach name $new_hold {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set bterms [[$iterm getNet] getBTerms]
        if {![llength $bterms]} continue
        set box [[lindex $bterms 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 5000)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 5000)}]
        $inst setLocation $x $y
    }
}

# SRAM inputs
# The delay cells of the macro-pin hold repair drive the last wire into the SRAMs with slow edges,
# so a buffer beside each pin whose edge is slower than 0.18 ns, under the views' 0.20 ns limit,
# takes that wire over; in both rounds, since the shift round's hold repair reaches those pins too.
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] macro_x macro_y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {![regexp {/(addr|din|wmask|csb|web)[01]} $name]} continue
        if {[get_property [get_pins $name] slew_max_rise] <= 0.18} continue
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $name] \
            -location [list $pin_x $pin_y] -buffer_name sram_pin -net_name sram_pin
    }
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# wires of every net whose pins changed are routed again
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
foreach name $reorder_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
# the clock nets are freed for the antenna repair alone, since diodes on them change no tree cell
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
foreach net $kept_nets { $net setDoNotTouch 1 }
detailed_route -output_drc $::build/$stage.drc.rpt -verbose 1

# antennas again on the detailed routes, until a pass adds nothing
for {set pass 1} {$pass <= 4} {incr pass} {
    foreach net $kept_nets { $net setDoNotTouch 0 }
    set cell_count [llength [$block getInsts]]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    set new_cells [expr {[llength [$block getInsts]] - $cell_count}]
    foreach net $kept_nets { $net setDoNotTouch 1 }
    puts "eco: antenna pass $pass on the detailed routes, $new_cells diodes and load gates"
    detailed_route -output_drc $::build/$stage.drc.rpt -verbose 1
    if {!$new_cells} break
}
if {$new_cells} { error "eco: antennas still over the margin after four passes" }
check_antennas -report_file $::build/$stage.antenna.rpt

set hold_cells [open $::build/$stage.hold_cells.txt w]
puts -nonewline $hold_cells [read [open $::build/$from.hold_cells.txt]]
foreach name $new_hold { puts $hold_cells $name }
close $hold_cells

save_stage $stage
