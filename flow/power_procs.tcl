# power stage procedures

# margins
# The release keeps 0.35 ns of setup at ss in func and 0.10 ns of hold at ff in each mode by the
# sign-off. The setup margin of 0.41 ns took 0.06 ns for what the sign-off had read under the stage
# before release 1.6; the 1.6 release build read 0.080 ns under it on the west ports (0.366 against
# 0.446 ns), all of it from the sign-off's extraction: it reads the west port nets at 0.89 to 1.24
# times the flow's capacitance (median 1.01) where it reads all nets at a median of 0.92 (Release
# 1.7 run record, section Setup between the stage and the sign-off). A layout whose west ports sit at the floor would so keep 0.33 ns, and each seed is
# therefore read by the sign-off's slack check. The macros' paths keep 0.18 ns at their late derate
# of 1.90, which covers the 0.171 ns once read under the stage on the SRAM read paths; hold keeps
# 0.12 ns against the 0.014 ns read at ff. The stage repairs to these, the recovery stops at them
# and the recheck judges by them.
set setup_margin 0.41
set memory_setup_margin 0.18
set hold_margin 0.12

# The macros' late derate while setup is given away or repaired at ss. The specification keeps
# the macros' supply and temperature spread (the register's 1.91 at ss) as setup slack, which the
# sign-off's 1.10 does not see (section Memory timing).
set memory_late_derate 1.90
proc memory_derate {late} {
    set memories [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
    set_timing_derate -late $late -cell_delay $memories
    set_timing_derate -late $late -cell_check $memories
}

# worst setup at ss with the macros at 1.90, leaving them at the constraints' 1.10
proc memory_worst {} {
    memory_derate $::memory_late_derate
    set worst [worst_slack max ss_100C_1v60]
    memory_derate 1.10
    return $worst
}

# setup repair to both margins, each raised by extra
proc repair_setup_margins {{extra 0.0}} {
    memory_derate $::memory_late_derate
    repair_timing -setup -setup_margin [expr {$::memory_setup_margin + $extra}]
    memory_derate 1.10
    repair_timing -setup -setup_margin [expr {$::setup_margin + $extra}]
}

# extracted wires, each corner on its own rules
proc extract_corners {stage} {
    global corner_names rc_rule_file
    dict for {corner short} $corner_names {
        extract_parasitics -ext_model_file $rc_rule_file($corner)
        write_spef $::build/$stage.$short.spef
        read_spef -corner $corner $::build/$stage.$short.spef
    }
}

# the sign-off's constraints of the mode, read after the wires, since the port budgets take the
# mean clock arrival when they are read; func's time the scan outputs against clk_core, which the
# flow's constraints leave out
proc read_constraints {mode} {
    set ::clock_tree_built 1
    read_sdc constraints/bsync_$mode.sdc
    if {$mode eq "func"} { read_outline_margin }
    set_propagated_clock [all_clocks]
}

# worst hold through each hold cell that has an input and an output, with the cell's own delay;
# INF where the mode does not time it
proc hold_survey {names file} {
    set block [ord::get_db_block]
    set out [open $file w]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} continue
        set output [get_pins $name/X]
        set input [get_pins $name/A]
        set slack [get_property $output slack_min]
        if {$slack eq "INF" || $slack > 1e6} {
            puts $out "$name INF 0"
            continue
        }
        set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        puts $out "$name $slack $delay"
    }
    close $out
}

proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
    set worst 1e9
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    return $worst
}

# total power at tt in watts
proc total_power {} {
    with_output_to_variable text { report_power -corner tt_025C_1v80 -digits 4 }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
        error "power: no total in the power report"
    }
    puts $text
    return $total
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

proc read_names {file} {
    set names {}
    set in [open $file]
    foreach name [split [read $in] \n] { if {$name ne ""} { lappend names $name } }
    close $in
    return $names
}

# hold cells in series with this one, each driving the next alone; antenna diodes aside
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
    }
    return $loads
}
proc hold_chain {inst hold_names} {
    set chain {}
    set here $inst
    while {1} {
        set net [[$here findITerm A] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![dict exists $hold_names [[$driver getInst] getName]] || [llength [signal_loads $net]] != 1} break
        set here [$driver getInst]
        lappend chain [$here getName]
    }
    set here $inst
    while {1} {
        set loads [signal_loads [[$here findITerm X] getNet]]
        if {[llength $loads] != 1 || ![dict exists $hold_names [[[lindex $loads 0] getInst] getName]]} break
        set here [[lindex $loads 0] getInst]
        lappend chain [$here getName]
    }
    return $chain
}

# met4 along a routed net, in microns
proc met4_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne "" && $layer eq "met4"} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[[$decoder getTechVia] getTopLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[[$decoder getVia] getTopLayer] getName]
            set last ""
        }
    }
    expr {$length / 1000.0}
}

# changed cells, area and legalization with the others locked, then the wires of every net whose
# pins changed are routed again; the nets that a removed cell joined lost theirs already
proc route_changes {sizes stage} {
    global npc_edge_masters
    set block [ord::get_db_block]
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $sizes $name] || [dict get $sizes $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $npc_edge_masters -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    detailed_route -output_drc $::build/$stage.drc.rpt -verbose 1

    # antennas again on the detailed routes, whose met4 runs can come out longer than the global
    # routes that the repair above judged, until a pass adds nothing
    for {set pass 1} {$pass <= 4} {incr pass} {
        set cell_count [llength [$block getInsts]]
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
        set new_cells [expr {[llength [$block getInsts]] - $cell_count}]
        puts "$stage: antenna pass $pass on the detailed routes, $new_cells diodes and load gates"
        detailed_route -output_drc $::build/$stage.drc.rpt -verbose 1
        if {!$new_cells} break
    }
    if {$new_cells} { error "$stage: antennas still over the margin after four passes" }
    check_antennas -report_file $::build/$stage.antenna.rpt
    return [llength $changed]
}

proc all_sizes {} {
    set sizes {}
    foreach inst [[ord::get_db_block] getInsts] { dict set sizes [$inst getName] [[$inst getMaster] getName] }
    return $sizes
}
