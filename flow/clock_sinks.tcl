set corner ss_100C_1v60
source flow/one_corner.tcl
read_db $::env(SINKS_DB)

# extracted wires, read back ahead of the constraints as the clock report reads them
set_routing_layers -signal met1-met4 -clock met3-met4
extract_parasitics -ext_model_file $rc_rule_file($corner)
set spef $::env(SINKS_OUT).spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/bsync_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(SINKS_OUT) w]
puts $out "sinks [file tail $::env(SINKS_DB)] $corner extracted"

proc um {value} { format %.2f [expr {$value / 1000.0}] }
proc ns {value} { format %.4f $value }

source flow/clock_procs.tcl
lassign [clock_divider] divider divider_buffer
set divider_name [$divider getName]

proc iterm_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc iterm_xy {iterm} { lrange [$iterm getAvgXY] 1 2 }

proc pin_iterm {pin} { [[ord::get_db_block] findInst [file dirname $pin]] findITerm [file tail $pin] }

proc sink_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[$inst getName] eq $::divider_name} { return divider }
    if {[string match *sdlclkp* $master]} { return gate }
    if {[string match *dlxtn* $master]} { return latch }
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} { return register }
    return ""
}

# ports and root muxes
foreach port {clk_core hclk} {
    set box [[$block findBTerm $port] getBBox]
    puts $out "port $port [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
foreach {clock wrapper} {clk_core core hclk hclk clk_half half} {
    set inst [clock_mux $wrapper]
    lassign [iterm_xy [$inst findITerm X]] x y
    puts $out "root $clock [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]"
}

# sinks of each tree, with the clock gate each hangs behind
set sources [list \
    clk_core [[$block findBTerm clk_core] getNet] \
    hclk [[$block findBTerm hclk] getNet] \
    clk_half [[$divider_buffer findITerm X] getNet]]
set sinks {}
foreach {clock source} $sources {
    set queue [list [list $source -]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gate
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [sink_kind $iterm]
            if {$kind ne ""} {
                lassign [iterm_xy $iterm] x y
                lappend sinks [list $clock $kind [iterm_name $iterm] [[$inst getMaster] getName] [um $x] [um $y] $gate]
                if {$kind ne "gate"} continue
            }
            set next_gate [expr {$kind eq "gate" ? [$inst getName] : $gate}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next_gate]
                }
            }
        }
    }
}

# outlines of the memories on the trees
set macros {}
foreach sink $sinks {
    if {[lindex $sink 1] eq "macro"} { dict set macros [file dirname [lindex $sink 2]] 1 }
}
foreach name [dict keys $macros] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $out "macro $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# clock path of a pin, one hop per net back to the port
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    foreach pin {CLK A} {
        if {[$inst findITerm $pin] ne "NULL"} { return [$inst findITerm $pin] }
    }
    # the root muxes pass their functional clock on A0 in this mode
    if {[string match *mux2* $master]} { return [$inst findITerm A0] }
    error "no clock input on [$inst getName] ($master)"
}

proc clock_hops {iterm} {
    set hops {}
    set load $iterm
    while {1} {
        set net [$load getNet]
        set driver [driver_of $net]
        lappend hops [list $driver $net $load]
        if {$driver eq "NULL"} { return $hops }
        set load [clock_input [$driver getInst]]
    }
}

proc hop_figures {hop} {
    lassign $hop driver net load
    set sta_net [get_nets [$net getName]]
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set wire [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
    set load_pin [get_pins [iterm_name $load]]
    if {$driver eq "NULL"} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set from "port:[[lindex [$net getBTerms] 0] getName] port [um [$box xMin]] [um [$box yMin]] 0.0000 0.0000"
    } else {
        set driver_pin [get_pins [iterm_name $driver]]
        lassign [iterm_xy $driver] x y
        set from "[iterm_name $driver] [[[$driver getInst] getMaster] getName] [um $x] [um $y]"
        append from " [ns [get_property $driver_pin arrival_max_rise]] [ns [get_property $driver_pin slew_max_rise]]"
    }
    lassign [iterm_xy $load] x y
    return "$from [iterm_name $load] [um $x] [um $y] [ns [get_property $load_pin arrival_max_rise]] [ns [get_property $load_pin slew_max_rise]] $fanout [format %.4f [get_property $sta_net capacitance]] [um $wire]"
}

# arrivals with the constraints' derates, then without
set derated {}
foreach sink $sinks {
    set pin [lindex $sink 2]
    dict set derated $pin [get_property [get_pins $pin] arrival_max_rise]
}
set latest {}
foreach sink $sinks {
    lassign $sink clock kind pin
    if {$kind eq "divider"} continue
    if {![dict exists $latest $clock] || [dict get $derated $pin] > [dict get $derated [dict get $latest $clock]]} {
        dict set latest $clock $pin
    }
}
foreach {clock pin} $latest {
    set index 0
    foreach hop [clock_hops [pin_iterm $pin]] {
        puts $out "hop derated $clock $pin [incr index] [hop_figures $hop]"
    }
}

unset_timing_derate
foreach sink $sinks {
    set pin [lindex $sink 2]
    puts $out "sink [join $sink] [ns [dict get $derated $pin]] [ns [get_property [get_pins $pin] arrival_max_rise]]"
}
foreach {clock pin} $latest {
    set index 0
    foreach hop [clock_hops [pin_iterm $pin]] {
        puts $out "hop plain $clock $pin [incr index] [hop_figures $hop]"
    }
}

# registers that capture the west inputs
set west_inputs [get_ports {west_valid west_line_start west_data_h[*] west_data_v[*]}]
foreach path [find_timing_paths -from $west_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
        puts $out "west [get_full_name [get_property $end instance]]"
    }
}

# clock-tree nets, for the resistance and capacitance a micron of the extracted wires
set clock_nets {}
foreach sink $sinks {
    foreach hop [clock_hops [pin_iterm [lindex $sink 2]]] {
        set net [lindex $hop 1]
        if {[dict exists $clock_nets [$net getName]]} break
        set driver [lindex $hop 0]
        set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
        set wire [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
        set pins [[get_nets [$net getName]] pin_capacitance [sta::cmd_corner] max]
        set total [get_property [get_nets [$net getName]] capacitance]
        dict set clock_nets [$net getName] "$master [um $wire] [format %.5f $total] [format %.5f [expr {$pins * 1e12}]]"
    }
}
dict for {name figures} $clock_nets { puts $out "net $name $figures" }
write_spef -nets [dict keys $clock_nets] $::env(SINKS_OUT).clock.spef
file delete $spef
puts $out "end"
close $out
