set corner [expr {[info exists ::env(ARRIVALS_CORNER)] ? $::env(ARRIVALS_CORNER) : "ss_100C_1v60"}]
set mode [expr {[info exists ::env(ARRIVALS_MODE)] ? $::env(ARRIVALS_MODE) : "func"}]
source flow/one_corner.tcl
read_db $::env(ARRIVALS_DB)
set block [ord::get_db_block]
source flow/clock_procs.tcl

# estimates by the slow corner's rules, as the stages take them
set_extraction_rules_file $rc_rule_file($corner)

# parasitics: placed, global routes, a stage's own extraction, or extracted here
set_routing_layers -signal met1-met4 -clock met3-met4
set wires $::env(ARRIVALS_WIRES)
switch -glob -- $wires {
    placed { estimate_parasitics -placement }
    global {
        set_global_routing_layer_adjustment met1 0.45
        set_global_routing_layer_adjustment met2 0.35
        set_global_routing_layer_adjustment met3 0.1
        set_global_routing_layer_adjustment met4 0.1
        global_route -congestion_iterations 100
        estimate_parasitics -global_routing
    }
    extract {
        extract_parasitics -ext_model_file $rc_rule_file($corner)
        write_spef /tmp/clock_arrivals_[pid].spef
        read_spef /tmp/clock_arrivals_[pid].spef
        file delete /tmp/clock_arrivals_[pid].spef
    }
    default { read_spef $wires }
}
set ::clock_tree_built 1
read_sdc constraints/bsync_$mode.sdc
set_propagated_clock [all_clocks]

proc delay_of {inst input output} {
    set from [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]
    set to [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
    # a cell that carries no clock in this mode has no arrival
    if {[catch {format %.4f [expr {$to - $from}]} delay]} { return - }
    return $delay
}

# every sink of each tree with its late arrival (derated, as the clock report takes it), its
# slew and the cell that drives it
set out [open $::env(ARRIVALS_OUT) w]
puts $out "# [file normalize $::env(ARRIVALS_DB)] $mode $corner $wires"
foreach clock {core half hclk} {
    foreach pin [tree_sinks [clock_root $clock]] {
        set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
        set driver [[driver_of [$iterm getNet]] getInst]
        set sta_pin [get_pins $pin]
        puts $out [format "sink %s %s %.4f %.4f %s %s" $clock $pin [get_property $sta_pin arrival_max_rise] \
            [get_property $sta_pin slew_max_rise] [$driver getName] [[$driver getMaster] getName]]
    }
}

# every cell of the trees, and of the scan_clk and east_clk branches, with its input and output
# slews, the capacitance that it drives, its delay, its output arrival, the cell that drives it,
# and the fanout, half-perimeter and routed length of its output net in um
set seen {}
foreach clock {core half hclk} {
    set queue [list [clock_root $clock]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]] || [$inst findITerm Q] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set output NULL
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output $candidate }
            }
            if {$output eq "NULL"} continue
            dict set seen [$inst getName] $clock
            dict set inputs [$inst getName] $iterm
            lappend queue [$output getNet]
        }
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(scan_delay|east_clk_delay)} [$inst getName]]} {
        dict set seen [$inst getName] branch
        dict set inputs [$inst getName] [$inst findITerm A]
    }
}
dict for {name clock} $seen {
    set inst [$block findInst $name]
    set input [dict get $inputs $name]
    foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output $candidate }
    }
    set output_pin [get_pins $name/[[$output getMTerm] getName]]
    set net [$output getNet]
    set parent [driver_of [$input getNet]]
    set parent [expr {$parent eq "NULL" ? "-" : [[$parent getInst] getName]}]
    set box [$net getTermBBox]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength] / 1000.0}]
    set arrival [get_property $output_pin arrival_max_rise]
    if {[catch {format %.4f $arrival} arrival]} { set arrival - }
    puts $out [format "cell %s %s %s %.4f %.4f %.5f %s %s %s %d %.1f %.1f" $clock $name [[$inst getMaster] getName] \
        [get_property [get_pins $name/[[$input getMTerm] getName]] slew_max_rise] [get_property $output_pin slew_max_rise] \
        [get_property [get_nets [$net getName]] capacitance] [delay_of $inst $input $output] $arrival $parent $fanout \
        [expr {([$box dx] + [$box dy]) / 1000.0}] $length]
}

# endpoints within 1 ns of failing, setup and hold, with their worst slack
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max 1.0] {
        puts $out [format "slack %s %s %.4f" $delay [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
close $out
