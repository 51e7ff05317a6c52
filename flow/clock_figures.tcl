# clock figures of a stage

proc figure_arrivals {pins} {
    set result {}
    foreach pin $pins {
        dict set result $pin [get_property [get_pins $pin] arrival_max_rise]
    }
    return $result
}

# the latest sink's clock path, from the sink back to the port
proc figure_path {pin} {
    set block [ord::get_db_block]
    lassign [split $pin /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set hops {}
    while {1} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        set lx 1e12; set ly 1e12; set hx -1e12; set hy -1e12
        foreach member [$net getITerms] {
            set box [$member getBBox]
            set lx [expr {min($lx, [$box xMin])}]; set hx [expr {max($hx, [$box xMax])}]
            set ly [expr {min($ly, [$box yMin])}]; set hy [expr {max($hy, [$box yMax])}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set lx [expr {min($lx, [$box xMin])}]; set hx [expr {max($hx, [$box xMax])}]
            set ly [expr {min($ly, [$box yMin])}]; set hy [expr {max($hy, [$box yMax])}]
        }
        set span [expr {(($hx - $lx) + ($hy - $ly)) / 1000.0}]
        set fanout [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
        if {$driver eq "NULL"} {
            set port [lindex [$net getBTerms] 0]
            set arrival [get_property [get_ports [$port getName]] arrival_max_rise]
            lappend hops [list [$port getName] port $fanout $span $arrival 0.0 0.0]
            break
        }
        set inst [$driver getInst]
        set out_pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        set arrival [get_property $out_pin arrival_max_rise]
        set slew [get_property $out_pin slew_max_rise]
        # the input on the clock path: the clock pin of a gate or register, else the first input
        # that carries a clock arrival
        set input NULL
        foreach candidate [$inst getITerms] {
            if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
            set name [[$candidate getMTerm] getName]
            if {$name in {CLK A A0 A1}} {
                set pin_arrival [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
                if {$pin_arrival ne "" && $pin_arrival > -1e10} {
                    if {$input eq "NULL" || $name eq "CLK"} { set input $candidate }
                }
            }
        }
        set delay 0.0
        if {$input ne "NULL"} {
            set delay [expr {$arrival - [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]}]
        }
        lappend hops [list [$inst getName] [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] \
            $fanout $span $arrival $slew $delay]
        if {$input eq "NULL"} break
        set iterm $input
    }
    return [lreverse $hops]
}

proc report_clock_figures {file title {mode func}} {
    set block [ord::get_db_block]
    # in shift every tree carries scan_clk
    set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
    set out [open $file w]
    puts $out "clock figures, $title"

    set trees [list clk_core [clock_root core] clk_half [clock_root half] hclk [clock_root hclk]]
    set derated {}
    foreach {clock root} $trees {
        set sinks [tree_sinks $root]
        dict set sink_lists $clock $sinks
        dict set derated $clock [figure_arrivals $sinks]
    }
    if {$mode eq "func"} { set crossing [crossing_registers] }

    # the same arrivals without the derates
    foreach kind {-early -late} {
        set_timing_derate $kind 1.0 -cell_delay
        set_timing_derate $kind 1.0 -net_delay
    }
    foreach {clock root} $trees {
        set plain [figure_arrivals [dict get $sink_lists $clock]]
        set order [lsort -real -decreasing -stride 2 -index 1 $plain]
        set latest [lindex $order 1]
        set earliest [lindex $order end]
        set latest_pin [lindex $order 0]
        set path [figure_path $latest_pin]
        puts $out ""
        puts $out [format "%s: %d sinks, latest %.3f ns (%.3f derated), earliest %.3f, skew %.3f, depth %d cells" \
            $clock [expr {[llength $order] / 2}] $latest [dict get $derated $clock $latest_pin] \
            $earliest [expr {$latest - $earliest}] [expr {[llength $path] - 1}]]
        puts $out "rank  plain  derated  x        y        sink"
        set rank 0
        foreach {pin arrival} [lrange $order 0 39] {
            incr rank
            lassign [split $pin /] inst_name
            lassign [[$block findInst $inst_name] getLocation] x y
            puts $out [format "%-4d  %.3f  %.3f    %-7.1f  %-7.1f  %s" $rank $arrival \
                [dict get $derated $clock $pin] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $pin]
        }
        puts $out "latest path: driver, cell, fanout, net span um, slew, delay, arrival"
        foreach hop $path {
            lassign $hop name cell fanout span arrival slew delay
            puts $out [format "  %-44s %-16s %5d %7.0f  %.3f  %.3f  %.3f" $name $cell $fanout $span $slew $delay $arrival]
        }
    }

    # crossing: clk_core registers that exchange data with clk_half against the clk_half sinks
    if {$mode ne "func"} {
        close $out
        unset_case_analysis [get_ports test_mode]
        return
    }
    set core_plain [figure_arrivals $crossing]
    set half_plain [figure_arrivals [dict get $sink_lists clk_half]]
    set core_values [dict values $core_plain]
    set half_values [dict values $half_plain]
    set core_late [tcl::mathfunc::max {*}$core_values]
    set core_early [tcl::mathfunc::min {*}$core_values]
    set half_late [tcl::mathfunc::max {*}$half_values]
    set half_early [tcl::mathfunc::min {*}$half_values]
    puts $out ""
    puts $out [format "crossing: %d clk_core registers %.3f to %.3f, clk_half sinks %.3f to %.3f, skew bound %.3f" \
        [llength $core_values] $core_early $core_late $half_early $half_late \
        [expr {max($half_late - $core_early, $core_late - $half_early)}]]
    close $out
    unset_case_analysis [get_ports test_mode]
}
