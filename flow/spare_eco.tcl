source flow/setup.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
read_db $base/6_final.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
file mkdir $out/final

set cells_before {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# netlist edits
# Every net that gains or loses a pin is noted, so that its wires are taken up and routed again.
set touched {}

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "spare_eco: no net $name" }
    return $net
}

# Clock nets and spare cells are dont_touch; each is freed for the one pin and kept again.
proc eco_connect {iterm net} {
    global touched
    set inst [$iterm getInst]
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    $inst setDoNotTouch $kept_inst
    dict set touched [$net getName] 1
}

# a free spare, its inputs taken off the tie cell and its output on a new net; the outputs are
# made first, since a spare may read another's output or its own
set takes {}
proc eco_take {name inputs pin output} {
    global takes
    lappend takes [list $name $inputs $pin $output]
}

proc eco_apply_takes {} {
    global block takes
    foreach take $takes {
        lassign $take name inputs pin output
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match spare_* $name]} { error "spare_eco: no spare cell $name" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { error "spare_eco: $name is taken already" }
        }
        if {[$block findNet $output] ne "NULL"} { error "spare_eco: net $output exists" }
        eco_connect [$inst findITerm $pin] [odb::dbNet_create $block $output]
    }
    foreach take $takes {
        lassign $take name inputs pin output
        set inst [$block findInst $name]
        dict for {input net} $inputs {
            eco_connect [$inst findITerm $input] [eco_net $net]
        }
        $inst setDoNotTouch 1
        puts "spare_eco: $name ([[$inst getMaster] getName]) drives $output from [dict values $inputs]"
    }
}

# one pin from the net it is on now to another
set moves {}
proc eco_move {name pin from to} {
    global moves
    lappend moves [list $name $pin $from $to]
}

proc eco_apply_moves {} {
    global block moves
    foreach move $moves {
        lassign $move name pin from to
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "spare_eco: no cell $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
            error "spare_eco: $name/$pin is not on $from"
        }
        eco_connect $iterm [eco_net $to]
    }
}

# the edits, then the wires of the changed nets taken up whole and routed again, the rest left
# as routed. The router's options cure antenna faults without a cell, since a metal-only change
# can take no diode.
set route_options [expr {[info exists ::env(ECO_ROUTE_OPTIONS)] ? $::env(ECO_ROUTE_OPTIONS) : ""}]

proc eco_route {round} {
    global block touched routed out route_options
    foreach name [dict keys $touched] {
        if {[dict exists $routed $name]} continue
        set net [$block findNet $name]
        if {[$net isSpecial]} { error "spare_eco: $name is a supply net" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set routed $name 1
    }
    puts "spare_eco: round $round, [dict size $touched] nets changed in all"
    global_route -end_incremental
    detailed_route {*}$route_options -output_drc $out/spare_eco.drc.rpt -verbose 1
}

set routed {}
global_route -start_incremental
source [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : "$out/edits.tcl"}]
eco_apply_takes
eco_apply_moves
eco_route 0

# slew and hold repair with spare cells
# The edited layout is timed in func at ss and ff on its own extraction. A net of the change
# over a slew or load limit gets a spare buffer for its farther half of loads, and a path through
# the change with less than 0.05 ns of hold slack a spare delay cell ahead of its end.
set hold_margin 0.05
set repair_buffers {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}
set repair_delays {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__buf_1}
set repairs 0
set hold_spares {}

proc center {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {($x + [$master getWidth] / 2) / 1000.0}] [expr {($y + [$master getHeight] / 2) / 1000.0}]
}

set reserved {}
proc free_spare {patterns point} {
    global block reserved
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_tie_* $name] || [dict exists $reserved $name]} continue
        set master [[$inst getMaster] getName]
        set kind -1
        for {set k 0} {$k < [llength $patterns]} {incr k} {
            if {[string match [lindex $patterns $k] $master]} { set kind $k; break }
        }
        if {$kind < 0} continue
        set taken 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set taken 1 }
        }
        if {$taken} continue
        lassign [center $inst] x y
        set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) + 20 * $kind}]
        if {$d < $best_distance} { set best $inst; set best_distance $d }
    }
    if {$best eq ""} { error "spare_eco: no free spare of $patterns" }
    dict set reserved [$best getName] 1
    return $best
}

# a spare of PATTERNS between NET and the pins LOADS, near them
proc spare_between {patterns net loads} {
    global block repairs
    set points [lmap iterm $loads { center [$iterm getInst] }]
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    set spare [free_spare $patterns [list $x $y]]
    set output eco_repair_[incr repairs]
    eco_take [$spare getName] [list A [$net getName]] X $output
    foreach iterm $loads {
        eco_move [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $output
    }
    puts "spare_eco: [$spare getName] ([[$spare getMaster] getName]) takes [llength $loads] loads of [$net getName]"
    return [$spare getName]
}

proc eco_timing {round} {
    global rc_rule_file out
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        extract_parasitics -ext_model_file $rc_rule_file($corner)
        write_spef $out/spare_eco.$corner.spef
        read_spef -corner $corner $out/spare_eco.$corner.spef
    }
    if {$round == 1} {
        set ::clock_tree_built 1
        read_sdc constraints/bsync_func.sdc
        set_propagated_clock [all_clocks]
    }
}

for {set round 1} {$round <= 3} {incr round} {
    eco_timing $round
    set takes {}
    set moves {}

    # nets over a limit
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set over {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} continue
        set term [get_pins -quiet $pin]
        if {$term eq ""} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $term]]]
        if {[dict exists $touched [$net getName]]} { dict set over [$net getName] $net }
    }
    dict for {name net} $over {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        lassign [center [$driver getInst]] dx dy
        set loads [lsort -real -decreasing -index 0 [lmap iterm $loads {
            lassign [center [$iterm getInst]] x y
            list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
        }]]
        set far [lmap pair [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]] { lindex $pair 1 }]
        spare_between $repair_buffers $net $far
    }

    # hold through the change
    set late {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set through 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [dict exists $touched [get_full_name $net]]} { set through 1; break }
        }
        if {!$through} continue
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $late $end]} continue
        dict set late $end 1
        set inst [$block findInst [file dirname $end]]
        set iterm [$inst findITerm [file tail $end]]
        puts [format "spare_eco: %s has %.3f ns of hold slack" $end [get_property $path slack]]
        lappend hold_spares [spare_between $repair_delays [$iterm getNet] [list $iterm]]
    }

    if {![llength $takes]} break
    global_route -start_incremental
    eco_apply_takes
    eco_apply_moves
    eco_route $round
}
if {[llength $takes]} { error "spare_eco: limits or hold still missed after three rounds of repair" }

# the base's hold cells and the delay cells of the repair, for the hold report
set hold_cells [open $base/5_4_power.hold_cells.txt]
set names [split [string trim [read $hold_cells]] \n]
close $hold_cells
set hold_cells [open $out/hold_cells.txt w]
puts $hold_cells [join [concat $names $hold_spares] \n]
close $hold_cells

set antennas [check_antennas -report_file $out/spare_eco.antenna.rpt]
global_connect

# the base's cells, unmoved, and no others
set cells_after [llength [$block getInsts]]
if {$cells_after != [dict size $cells_before]} {
    error "spare_eco: [expr {$cells_after - [dict size $cells_before]}] cells added or removed"
}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {![dict exists $cells_before [$inst getName]]
        || [dict get $cells_before [$inst getName]] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
        error "spare_eco: [$inst getName] changed"
    }
}
if {$antennas} { error "spare_eco: $antennas antenna faults" }
if {[file size $out/spare_eco.drc.rpt]} { error "spare_eco: routing violations in $out/spare_eco.drc.rpt" }
foreach corner {ss_100C_1v60 ff_n40C_1v95} { file delete $out/spare_eco.$corner.spef }

set list [open $out/eco_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list

write_db $out/6_final.odb
write_def $out/final/bsync.def
write_verilog -remove_cells $fill_masters $out/final/bsync.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $out/final/bsync.pg.v
