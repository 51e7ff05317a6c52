set corner $::env(DUMP_CORNER)
set mode $::env(DUMP_MODE)
source flow/one_corner.tcl
read_db $::env(DUMP_DB)

# parasitics: extracted where the design is routed, else from the placement; they come before
# the constraints, whose port budgets take the mean clock arrival when they are read
set_routing_layers -signal met1-met4 -clock met3-met4
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $rc_rule_file($corner)
    write_spef /tmp/dump_figures_[pid].spef
    read_spef /tmp/dump_figures_[pid].spef
    file delete /tmp/dump_figures_[pid].spef
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/bsync_$mode.sdc
set_propagated_clock [all_clocks]

set out [open $::env(DUMP_OUT) w]
puts $out "figures $mode $corner [expr {$routed ? {extracted} : {placed}}]"
set block [ord::get_db_block]

proc ns {value} { format %.4f [expr {$value}] }

# clock network: every pin from each clock's source through buffers, muxes and gates to the sinks
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc sink_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return macro }
    if {[$inst getName] eq {u_clk_div.divided$_DFF_P_} && $pin eq "CLK"} { return divider }
    if {[string match *sdlclkp* [$master getName]]} { return gate }
    if {[string match *dlxtn* [$master getName]]} { return latch }
    if {$pin eq "CLK" && [$inst findITerm Q] ne "NULL"} { return register }
    return ""
}

set clock_sources {}
if {$mode eq "func"} {
    lappend clock_sources clk_core [[$block findBTerm clk_core] getNet]
    lappend clock_sources hclk [[$block findBTerm hclk] getNet]
    lappend clock_sources clk_half [[[$block findInst u_clk_div.u_buf] findITerm X] getNet]
} else {
    lappend clock_sources scan_clk [[$block findBTerm scan_clk] getNet]
}

# in shift every tree carries scan_clk, and each sink is named by the root mux it hangs on
set root_trees {u_clk_mux_core.u_cell clk_core u_clk_mux_half.u_cell clk_half u_clk_mux_hclk.u_cell hclk}
foreach {clock source} $clock_sources {
    set queue [list [list $source $clock]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net tree
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins $name]
            set arrival [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            set slew [get_property $pin slew_max_rise]
            set kind [sink_kind $iterm]
            if {$kind eq "gate"} {
                puts $out "tree $tree $name [ns $arrival] [ns $slew]"
            }
            if {$kind ne ""} {
                puts $out "sink $tree $kind $name [ns $early] [ns $arrival] [ns $slew]"
                if {$kind ne "gate"} continue
            } else {
                puts $out "tree $tree $name [ns $arrival] [ns $slew]"
            }
            set next_tree $tree
            if {[dict exists $root_trees [$inst getName]]} { set next_tree [dict get $root_trees [$inst getName]] }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set out_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
                puts $out "tree $next_tree [get_full_name $out_pin] [ns [get_property $out_pin arrival_max_rise]] [ns [get_property $out_pin slew_max_rise]]"
                lappend queue [list [$output getNet] $next_tree]
            }
        }
    }
}

# registers that exchange data between clk_core and clk_half
if {$mode eq "func"} {
    foreach {from to} {clk_core clk_half clk_half clk_core} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            puts $out "crossing $from $to $start $end"
        }
    }
}

# hold at every endpoint, with its clocks
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set launch_name [expr {$launch eq "" ? "none" : [get_name $launch]}]
    set capture_name [expr {$capture eq "" ? "none" : [get_name $capture]}]
    set end_name [get_full_name $end]
    set kind pin
    if {[get_property $end is_port]} {
        set kind port
    } else {
        set inst [$block findInst [get_full_name [get_property $end instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { set kind macro }
        if {[get_property $end lib_pin_name] in {SCD SCE}} { set kind scan }
    }
    puts $out "hold $launch_name $capture_name $kind $end_name [ns [get_property $path slack]]"
}

# hold cells and the endpoints behind each
proc fanout_ends {inst depth} {
    set ends {}
    if {$depth > 8} { return $ends }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set next [$iterm getInst]
            set sequential [expr {[[$next getMaster] isBlock] || [$next findITerm CLK] ne "NULL" || [$next findITerm GATE_N] ne "NULL"}]
            if {$sequential} {
                lappend ends [$next getName]/[[$iterm getMTerm] getName]
            } else {
                lappend ends {*}[fanout_ends $next [expr {$depth + 1}]]
            }
        }
        foreach bterm [[$output getNet] getBTerms] { lappend ends [$bterm getName] }
    }
    return [lsort -unique $ends]
}

set hold_cells {}
if {[file exists $::env(DUMP_HOLD_CELLS)]} {
    foreach name [split [string trim [read [open $::env(DUMP_HOLD_CELLS)]]] \n] {
        if {$name ne "" && [$block findInst $name] ne "NULL"} { dict set hold_cells $name 1 }
    }
}
foreach name [dict keys $hold_cells] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    puts $out "hold_cell $name [$master getName] [format %.4f $area] [join [lsort -unique [fanout_ends $inst 0]]]"
}

# standard-cell area, taps and fill aside
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match sky130_fd_sc_hd__fill_* [$master getName]] || [string match sky130_fd_sc_hd__decap_* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $out "cell_area [format %.1f $area]"
puts $out "end"
close $out
