source flow/setup.tcl

# two rounds: func on the flow's constraints, then shift on its own, since the flow's constraints
# give the shift ports no delays and keep the reset crossings out of hold
set mode $::env(ECO_MODE)
set from [dict get {func 5_1_route shift 5_2_eco} $mode]
set stage [dict get {func 5_2_eco shift 5_3_eco} $mode]
read_db build/bsync/$from.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# extracted wires at the slow corner's rules for setup, the fast one's for hold; they are read
# before the constraints, whose port budgets take the mean clock arrival when they are read
extract_parasitics -ext_model_file $rc_rule_file(ss_100C_1v60)
write_spef build/bsync/$stage.ss.spef
read_spef -corner ss_100C_1v60 build/bsync/$stage.ss.spef
extract_parasitics -ext_model_file $rc_rule_file(ff_n40C_1v95)
write_spef build/bsync/$stage.ff.spef
read_spef -corner ff_n40C_1v95 build/bsync/$stage.ff.spef

set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc constraints/bsync_flow.sdc
    read_sdc constraints/bsync_lockups.sdc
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
# a margin on loads, since the antenna diodes that follow add to them
if {$mode eq "func"} {
    repair_design -cap_margin 20 -slew_margin 10
    repair_timing -setup -setup_margin 0.0
}
set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin [dict get {func 0.03 shift 0.06} $mode] -max_buffer_percent 8

set new_hold {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} { lappend new_hold [$inst getName] }
}

# SRAM inputs
# The delay cells of the macro-pin hold repair drive the last wire into the SRAMs with edges of
# up to 1.6 ns at ss, so a buffer beside each pin whose edge is slower than 0.5 ns takes that
# wire over.
if {$mode eq "func"} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] macro_x macro_y
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {![regexp {/(addr0|din0|wmask0|csb0|web0)} $name]} continue
            if {[get_property [get_pins $name] slew_max_rise] <= 0.5} continue
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $name] \
                -location [list $pin_x $pin_y] -buffer_name sram_pin -net_name sram_pin
        }
    }
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] new or resized cells"
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# wires of every net whose pins changed are routed again
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 75
detailed_route -output_drc build/bsync/$stage.drc.rpt -verbose 1
check_antennas -report_file build/bsync/$stage.antenna.rpt

set hold_cells [open build/bsync/$stage.hold_cells.txt w]
puts -nonewline $hold_cells [read [open build/bsync/$from.hold_cells.txt]]
foreach name $new_hold { puts $hold_cells $name }
close $hold_cells

save_stage $stage
