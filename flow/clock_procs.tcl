proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# clock sinks behind a root net, through buffers and clock gates; the divider stays out
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$inst getName] eq {u_clk_div.divided$_DFF_P_}} continue
            if {[$master isBlock] || [$inst findITerm Q] ne "NULL" || [string match *dlxtn* [$master getName]]} {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

proc max_arrival {pins} {
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [get_property [get_pins $pin] arrival_max_rise])}] }
    return $worst
}

proc min_arrival {pins} {
    set earliest 1e9
    foreach pin $pins { set earliest [expr {min($earliest, [get_property [get_pins $pin] arrival_max_rise])}] }
    return $earliest
}

# clk_core registers that exchange data with clk_half, in either direction
proc crossing_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach {from to side} {clk_core clk_half start clk_half clk_core end} {
        # every launching register of each endpoint, not only the worst one
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            set pin [get_property $path [expr {$side eq "start" ? "startpoint" : "endpoint"}]]
            set inst [get_full_name [get_property $pin instance]]
            if {[$block findInst $inst] ne "NULL" && [[$block findInst $inst] findITerm CLK] ne "NULL"} {
                lappend registers $inst/CLK
            }
        }
    }
    lsort -unique $registers
}
