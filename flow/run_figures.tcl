# run figures, after flow/clock_procs.tcl, flow/clock_figures.tcl and the corners of setup.tcl

set run_activity [expr {[info exists ::env(RUN_ACTIVITY)] ? $::env(RUN_ACTIVITY) : "build/sim/activity/workload.saif"}]
set run_activity_scope bsync_activity/bench/dut
set run_limits signoff/bsync.limits.toml

# the sign-off's power allowance per macro master, in mW, from the locked limits
proc run_macro_allowance {} {
    set allowance {}
    set section ""
    set file [open $::run_limits]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
        if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $line -> master value]} {
            dict set allowance $master $value
        }
    }
    close $file
    if {![dict size $allowance]} { error "run figures: no power.macro_mw in $::run_limits" }
    return $allowance
}

# The activity names the synthesized netlist's nets. The power tool takes activity only at pins,
# so each net found in the layout goes to its driver's output pin, or to its port, in a copy
# that is read instead.
proc run_read_activity {} {
    set block [ord::get_db_block]
    set in [open $::run_activity]
    set copy /tmp/run_activity_[pid].saif
    set out [open $copy w]
    set nets 0
    set found 0
    set duration 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
            puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION $duration)"
            foreach level [split $::run_activity_scope /] { puts $out "(INSTANCE $level" }
            continue
        }
        if {![regexp {^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TC \d+\))\)$} $line -> name figures]} continue
        incr nets
        set net [$block findNet [regsub -all {\\(.)} $name {\1}]]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [regsub -all {([^A-Za-z0-9_])} [[$driver getInst] getName] {\\\1}]
            puts $out "(INSTANCE $inst (NET ([[$driver getMTerm] getName] $figures)))"
            incr found
        } elseif {[llength [$net getBTerms]]} {
            puts $out "(NET ([regsub -all {([^A-Za-z0-9_])} [[lindex [$net getBTerms] 0] getName] {\\\1}] $figures))"
            incr found
        }
    }
    close $in
    puts $out [string repeat ) [expr {[llength [split $::run_activity_scope /]] + 1}]]
    close $out
    if {!$duration || !$found} {
        file delete $copy
        error "run figures: $::run_activity holds no window or no net of this layout"
    }
    read_saif -scope $::run_activity_scope $copy
    file delete $copy
    list $nets $found [expr {$duration / 1000}]
}

# clock network cells: forward from a root mux output to the sinks, following buffers, delay
# cells and clock gates; a register, latch or macro ends a branch
proc run_forward_cells {net} {
    set cells {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[$master isBlock] || [$inst findITerm Q] ne "NULL"} continue
            lappend cells $inst
            if {![regexp {clkbuf|clkdlybuf|dlygate|dlymetal|buf_|clkinv|inv_|dlclkp} [$master getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $cells
}

# backward from a root mux input to its port, through buffers; a register (the divider) ends it
proc run_backward_cells {iterm} {
    set cells {}
    while {[$iterm getNet] ne "NULL"} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells $inst
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL" || [$inst findITerm Q] ne "NULL"} break
    }
    return $cells
}

# the root mux cell inside a wrapper instance, found by query
proc run_root_mux {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $wrapper.* [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "run figures: [llength $found] cells in $wrapper, one root mux expected"
    }
    return [lindex $found 0]
}

proc run_cell_kind {name master levels has_leaves} {
    if {[regexp {^u_clk_(mux_\w+|div)\.} $name]} { return root }
    if {[string match *dlclkp* $master]} { return [expr {[string match gate_copy_* $name] ? "gate_copy" : "gate"}] }
    if {[string match *delay* $name] || [string match crossing_* $name]} { return delay }
    if {[string match *_trunk_* $name]} { return trunk }
    if {[string match *_hub_* $name]} { return hub }
    if {[string match *_fan_* $name]} { return fan }
    if {[string match *_first_* $name]} { return first }
    if {[string match *_leaf_* $name] || [string match clk_core_memory_* $name]} { return leaf }
    # release 1.1 levels, counted from the sinks: the top level above the first is the hubs, and
    # level 1 is the leaves of a tree whose leaves have no names of their own
    if {[regexp {^(.*)_l(\d+)_\d+$} $name -> prefix level]} {
        if {$level > 1 && $level == [dict get $levels $prefix]} { return hub }
        if {$level == 1 && !$has_leaves} { return leaf }
        return first
    }
    return other
}

proc run_clock_cells {out} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set muxes {}
    foreach {tree wrapper} {clk_core u_clk_mux_core clk_half u_clk_mux_half hclk u_clk_mux_hclk} {
        dict set muxes $tree [run_root_mux $wrapper]
    }

    # each tree from its mux output, its functional input back to the port or divider, and the
    # scan_clk branches from the muxes' scan inputs
    foreach tree {clk_core clk_half hclk} {
        set mux [dict get $muxes $tree]
        dict set members $tree [concat [list $mux] [run_forward_cells [[$mux findITerm X] getNet]] \
            [run_backward_cells [$mux findITerm A0]]]
        dict lappend members scan_clk {*}[run_backward_cells [$mux findITerm A1]]
    }

    set levels {}
    foreach tree [dict keys $members] {
        foreach inst [dict get $members $tree] {
            if {[regexp {^(.*)_l(\d+)_\d+$} [$inst getName] -> prefix level]} {
                dict set levels $prefix [expr {max($level, [expr {[dict exists $levels $prefix] ? [dict get $levels $prefix] : 0}])}]
            }
        }
    }

    set kinds {root trunk fan hub first leaf gate_copy gate delay other}
    puts $out "clock cells by tree and kind (area um2)"
    puts $out [format "%-9s %-10s %7s %11s" tree kind cells area]
    set total_cells 0
    set total_area 0.0
    set seen {}
    foreach tree {clk_core clk_half hclk scan_clk} {
        set has_leaves 0
        foreach inst [dict get $members $tree] {
            if {[string match *_leaf_* [$inst getName]] || [string match clk_core_memory_* [$inst getName]]} { set has_leaves 1 }
        }
        set count {}
        set area {}
        set others {}
        foreach kind $kinds { dict set count $kind 0; dict set area $kind 0.0 }
        foreach inst [dict get $members $tree] {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            set kind [run_cell_kind [$inst getName] $master $levels $has_leaves]
            set cell_area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $micron / $micron}]
            dict incr count $kind
            dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
            if {$kind eq "other"} { dict lappend others [string map {sky130_fd_sc_hd__ {}} $master] [$inst getName] }
        }
        foreach kind $kinds {
            if {![dict get $count $kind]} continue
            puts $out [format "%-9s %-10s %7d %11.1f" $tree $kind [dict get $count $kind] [dict get $area $kind]]
            incr total_cells [dict get $count $kind]
            set total_area [expr {$total_area + [dict get $area $kind]}]
        }
        foreach master [lsort [dict keys $others]] {
            set names [lsort -dictionary [dict get $others $master]]
            puts $out "  other $tree $master ([llength $names]): [join $names]"
        }
    }
    puts $out [format "clock cells: %d cells, %.1f um2" $total_cells $total_area]
    return $total_area
}

proc run_cell_area {} {
    set area 0.0
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[regexp {__(fill|decap)_} [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    return $area
}

proc run_worst {kind corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -corner [sta::find_corner $corner] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} { error "run figures: no $kind path at $corner" }
    return $worst
}

# register pairs from one clock to the other: capture clock arrival less launch, the largest in
# size; lockup latches, ports and scan inputs carry no data in func and are left out
proc run_crossing {from to} {
    set block [ord::get_db_block]
    set pairs {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set ends {}
        foreach side {startpoint endpoint} {
            set pin [get_property $path $side]
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} break
            lappend ends [$inst getName]/CLK
        }
        if {[llength $ends] == 2} { dict set pairs $ends 1 }
    }
    if {![dict size $pairs]} { error "run figures: no register pairs from $from to $to" }
    set worst {}
    foreach ends [dict keys $pairs] {
        lassign $ends launch capture
        set skew [expr {[get_property [get_pins $capture] arrival_max_rise] - [get_property [get_pins $launch] arrival_max_rise]}]
        if {![llength $worst] || abs($skew) > abs([lindex $worst 0])} { set worst [list $skew $launch $capture] }
    }
    list [dict size $pairs] {*}$worst
}

proc report_run_figures {prefix label hold_list} {
    if {![file readable $::run_activity]} {
        error "run figures: no workload activity $::run_activity (make activity writes it)"
    }
    if {![file readable $hold_list]} { error "run figures: no hold-cell list $hold_list" }
    foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
        if {[sta::find_corner $corner] eq "NULL"} { error "run figures: no corner $corner in the session" }
    }
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set out [open $prefix.run_figures.txt.new w]
    puts $out "run figures, $label"

    # cells
    puts $out ""
    set clock_area [run_clock_cells $out]
    set cell_area [run_cell_area]
    set listed [lsearch -all -inline -not -exact [lsort -unique [split [read [open $hold_list]] \n]] {}]
    set hold_count 0
    set hold_area 0.0
    foreach name $listed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        incr hold_count
        set hold_area [expr {$hold_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $micron / $micron}]
    }
    puts $out [format "standard-cell area: %.1f um2, clock cells %.2f%%" $cell_area [expr {100 * $clock_area / $cell_area}]]
    puts $out [format "hold cells: %d of %d listed in %s, %.1f um2, %.2f%%" $hold_count [llength $listed] \
        $hold_list $hold_area [expr {100 * $hold_area / $cell_area}]]

    # func mode, as its constraints hold the test inputs
    set func_pins [get_ports {test_mode scan_en scan_clk scan_in[*]}]
    set_case_analysis 0 $func_pins
    lassign [run_worst max ss_100C_1v60] slack endpoint
    puts $out [format "setup ss_100C_1v60 func: worst slack %+.3f ns at %s" $slack $endpoint]
    lassign [run_worst min ff_n40C_1v95] slack endpoint
    puts $out [format "hold ff_n40C_1v95 func: worst slack %+.3f ns at %s" $slack $endpoint]

    # power
    # The macros' Liberty power leaves out what the sign-off adds per SRAM, which is added here.
    lassign [run_read_activity] nets found window
    set corner tt_025C_1v80
    set figures [lmap value [sta::design_power [sta::find_corner $corner]] { expr {$value * 1000.0} }]
    set allowance [run_macro_allowance]
    set added 0.0
    set macros 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $allowance $master]} {
            set added [expr {$added + [dict get $allowance $master]}]
            incr macros
        }
    }
    puts $out ""
    puts $out "power at $corner, func, activity $::run_activity: $window ns, $found of its $nets nets in this layout"
    puts $out [format "%-14s %9s %9s %9s %9s" group internal switching leakage total]
    foreach {group offset} {clock 12 sequential 4 combinational 8 macro 16} {
        lassign [lrange $figures $offset [expr {$offset + 3}]] internal switching leakage total
        puts $out [format "%-14s %9.2f %9.2f %9.3f %9.2f" $group $internal $switching $leakage $total]
        dict set power $group $total
    }
    puts $out [format "%-14s %39.2f  %d SRAMs, power.macro_mw of the sign-off limits" "macro added" $added $macros]
    set total [expr {[lindex $figures 3] + $added}]
    puts $out [format "power: total %.1f mW, clock %.1f, sequential %.1f, combinational %.1f, macro %.1f (%.1f added), mW" \
        $total [dict get $power clock] [dict get $power sequential] [dict get $power combinational] \
        [expr {[dict get $power macro] + $added}] $added]
    unset_case_analysis $func_pins

    # clock figures; their procedure leaves the derates at 1.0, so the constraints' own are put back
    set sdc /tmp/run_figures_[pid].sdc
    write_sdc $sdc
    set derates [lsearch -all -inline -regexp [split [read [open $sdc]] \n] {^set_timing_derate [^\[]*$}]
    file delete $sdc
    set figures_file /tmp/run_clock_figures_[pid].txt
    report_clock_figures $figures_file $label
    set_case_analysis 0 $func_pins
    set crossing [list [run_crossing clk_core clk_half] [run_crossing clk_half clk_core]]
    unset_case_analysis $func_pins
    foreach line $derates { eval $line }
    set clock_figures [split [read [open $figures_file]] \n]
    file delete $figures_file

    puts $out ""
    puts $out "insertion at ss_100C_1v60 without derates, ns"
    puts $out [format "%-9s %7s %8s %6s" tree latest earliest skew]
    foreach tree {clk_core clk_half hclk} {
        set line [lsearch -inline -regexp $clock_figures "^$tree: \\d+ sinks"]
        if {![regexp {latest ([0-9.]+) ns .* earliest ([0-9.]+), skew ([0-9.]+)} $line -> latest earliest skew]} {
            error "run figures: no clock figures for $tree"
        }
        puts $out [format "%-9s %7.3f %8.3f %6.3f" $tree $latest $earliest $skew]
    }
    foreach {from to} {clk_core clk_half clk_half clk_core} result $crossing {
        lassign $result pairs skew launch capture
        puts $out [format "crossing %s to %s: %d register pairs, largest skew %+.3f ns, %s to %s" \
            $from $to $pairs $skew $launch $capture]
    }
    puts $out ""
    puts $out [join $clock_figures \n]
    puts $out "end"
    close $out
    file rename -force $prefix.run_figures.txt.new $prefix.run_figures.txt
}
