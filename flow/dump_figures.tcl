set corner $::env(DUMP_CORNER)
set mode $::env(DUMP_MODE)

# a missing hold-cell list stops the dump, since an absent list would read as no hold cells
set hold_cell_list $::env(DUMP_HOLD_CELLS)
if {![file readable $hold_cell_list]} { error "no hold-cell list $hold_cell_list" }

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
puts $out "layout [file normalize $::env(DUMP_DB)]"
set block [ord::get_db_block]

proc ns {value} { format %.4f [expr {$value}] }

# clock network: every pin from each clock's source through buffers, muxes and gates to the sinks
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

source flow/clock_procs.tcl
lassign [clock_divider] divider divider_buffer
set divider_name [$divider getName]

proc sink_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return macro }
    if {[$inst getName] eq $::divider_name && $pin eq "CLK"} { return divider }
    if {[string match *sdlclkp* [$master getName]]} { return gate }
    if {[string match *dlxtn* [$master getName]]} { return latch }
    if {$pin eq "CLK" && [$inst findITerm Q] ne "NULL"} { return register }
    return ""
}

set clock_sources {}
if {$mode eq "func"} {
    lappend clock_sources clk_core [[$block findBTerm clk_core] getNet]
    lappend clock_sources hclk [[$block findBTerm hclk] getNet]
    lappend clock_sources clk_half [[$divider_buffer findITerm X] getNet]
} else {
    lappend clock_sources scan_clk [[$block findBTerm scan_clk] getNet]
}

# in shift every tree carries scan_clk, and each sink is named by the root mux it hangs on
set sink_pins {}
set root_trees [list [[clock_mux core] getName] clk_core [[clock_mux half] getName] clk_half [[clock_mux hclk] getName] hclk]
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
                lappend sink_pins [list $tree $name]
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

# registers that exchange data between clk_core and clk_half: every startpoint behind each
# endpoint of a crossing path, in both directions
if {$mode eq "func"} {
    foreach {from to} {clk_core clk_half clk_half clk_core} {
        set ends {}
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            dict set ends [get_full_name $end] $end
        }
        dict for {end_name end} $ends {
            foreach start [get_fanin -to $end -startpoints_only -flat] {
                puts $out "crossing $from $to [get_full_name $start] $end_name"
            }
        }
    }
}

# hold at every endpoint, the worst path of each pair of launch and capture clocks
proc endpoint_kind {end} {
    if {[get_property $end is_port]} { return port }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $end instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return macro }
    if {[get_property $end lib_pin_name] in {SCD SCE}} { return scan }
    return pin
}

proc clock_name {clock} { expr {$clock eq "" ? "none" : [get_name $clock]} }

set hold_paths {}
proc keep_hold {key kind slack} {
    upvar #0 hold_paths hold_paths
    if {[dict exists $hold_paths $key] && [lindex [dict get $hold_paths $key] 1] <= $slack} return
    dict set hold_paths $key [list $kind $slack]
}

foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        foreach path [find_timing_paths -from $launch -to $capture -path_delay min \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            keep_hold [list [get_full_name $end] [get_name $launch] [get_name $capture]] \
                [endpoint_kind $end] [get_property $path slack]
        }
    }
}

# the plain search catches a path that no clock pair gave, such as one without a launch clock
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set key [list [get_full_name $end] [clock_name [get_property $path startpoint_clock]] \
                 [clock_name [get_property $path endpoint_clock]]]
    if {![dict exists $hold_paths $key]} { keep_hold $key [endpoint_kind $end] [get_property $path slack] }
}

dict for {key value} $hold_paths {
    lassign $key end_name launch_name capture_name
    lassign $value kind slack
    puts $out "hold $launch_name $capture_name $kind $end_name [ns $slack]"
}

# hold cells: the clocks whose data reach each, and the endpoints behind it
set listed [lsearch -all -inline -not -exact [lsort -unique [split [read [open $hold_cell_list]] \n]] {}]
set hold_cells {}
foreach name $listed {
    if {[$block findInst $name] ne "NULL"} { lappend hold_cells $name }
}
puts $out "hold_cell_list [file normalize $hold_cell_list] [llength $listed] [llength $hold_cells]"

foreach name $hold_cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set clocks {}
    set ends {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            with_output_to_variable text [list report_arrival $pin]
            foreach line [split $text \n] {
                if {[regexp {^\((\S+) [\^v]\)} $line -> clock]} { lappend clocks $clock }
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach end [get_fanout -from $pin -endpoints_only -flat] { lappend ends [get_full_name $end] }
        }
    }
    set clocks [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
    puts $out "hold_cell $name [$master getName] [format %.4f $area] $clocks [join [lsort -unique $ends]]"
}

# Gray pointer bits of the clock-domain FIFOs against their bound
if {$mode eq "func"} {
    source flow/gray_paths.tcl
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

# clock arrivals without the derates, which the insertion targets are judged by; this comes last,
# since every figure above takes the derates
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach entry $sink_pins {
    lassign $entry tree name
    puts $out "nominal $tree $name [ns [get_property [get_pins $name] arrival_max_rise]]"
}
puts $out "end"
close $out
