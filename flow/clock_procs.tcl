proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# clock cells by query
# The root muxes are the cells of the clock mux wrappers, and the divider is the register behind
# the clk_half mux's functional input, through the buffer on which clk_half is defined. A query
# that finds none or several stops the stage.
proc clock_mux {clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_clk_mux_$clock.* [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "clock cells: [llength $found] cells in the wrapper u_clk_mux_$clock, where one is expected"
    }
    return [lindex $found 0]
}

proc clock_root {clock} {
    [[clock_mux $clock] findITerm X] getNet
}

proc clock_divider {} {
    set inst [clock_mux half]
    set term A0
    set buffers {}
    while {1} {
        set driver [driver_of [[$inst findITerm $term] getNet]]
        if {$driver eq "NULL"} {
            error "clock cells: nothing drives [$inst getName]/$term on the way to the divider"
        }
        set inst [$driver getInst]
        if {[$inst findITerm Q] ne "NULL"} break
        if {[$inst findITerm A] eq "NULL" || [llength $buffers] > 8} {
            error "clock cells: [$inst getName] on the way from the clk_half mux is neither a buffer nor a register"
        }
        lappend buffers $inst
        set term A
    }
    if {![llength $buffers]} {
        error "clock cells: the divider [$inst getName] has no buffer ahead of the clk_half mux"
    }
    return [list $inst [lindex $buffers end]]
}

# clock sinks behind a root net, through buffers and clock gates; the divider stays out
proc tree_sinks {net} {
    if {![info exists ::clock_divider_name]} { set ::clock_divider_name [[lindex [clock_divider] 0] getName] }
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$inst getName] eq $::clock_divider_name} continue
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
            # the database's own name, whose brackets are escaped where the timer's are not
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
                lappend registers [$inst getName]/CLK
            }
        }
    }
    lsort -unique $registers
}
