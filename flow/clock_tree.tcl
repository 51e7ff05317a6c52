# clock trees built level by level from the sinks up
# Each level groups the sinks below it by location, with a count and a span that keep one
# clkbuf_16 within about 0.45 ns at ss, and puts a buffer at each group's centroid. The level
# above groups those buffers in turn, until one buffer is left, which a repeated trunk joins to
# the root mux. Every sink of a tree thus passes the same number of buffers.

set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# a site for a tree cell: inside the core, a clkbuf_16's width and a row or two from its edges,
# and 12 um from the memories, past their 10 um halo on the band side, so that the legalizer
# moves it little
proc tree_spot {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 5000), [$core xMax] - 15000)}]
    set y [expr {min(max($y, [$core yMin] + 3000), [$core yMax] - 6000)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo 12000
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            # out by the nearest side
            set moves [list \
                [list [expr {$x - [$box xMin] + $halo}] [expr {[$box xMin] - $halo}] $y] \
                [list [expr {[$box xMax] + $halo - $x}] [expr {[$box xMax] + $halo}] $y] \
                [list [expr {$y - [$box yMin] + $halo}] $x [expr {[$box yMin] - $halo}]] \
                [list [expr {[$box yMax] + $halo - $y}] $x [expr {[$box yMax] + $halo}]]]
            set best [lindex [lsort -real -index 0 $moves] 0]
            set x [lindex $best 1]
            set y [lindex $best 2]
        }
    }
    set x [expr {min(max($x, [$core xMin] + 5000), [$core xMax] - 15000)}]
    set y [expr {min(max($y, [$core yMin] + 3000), [$core yMax] - 6000)}]
    list $x $y
}

proc tree_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    lassign [tree_spot $x $y] x y
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    # a net never shares its instance's name, which the sign-off's parasitics would take for the cell
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

# one level: the sinks {x y iterm} grouped, each group on a new buffer; returns the buffers' inputs
proc tree_level {sinks limit span prefix} {
    global tree_master
    set inputs {}
    set index 0
    foreach group [gate_clusters $sinks $limit [expr {$span * 1000}]] {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [tree_cell $tree_master ${prefix}_$index $x $y]
        set net [[$buffer findITerm X] getNet]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [$buffer getLocation] bx by
        lappend inputs [list $bx $by [$buffer findITerm A]]
        incr index
    }
    return $inputs
}

# a whole tree below a root net: levels is a list of {count span} from the sinks up, and each
# buffer of the last level is a hub that its own trunk joins to the root driver, with repeaters
# at most trunk_step um apart along a vertical and then a horizontal run; where the root would
# drive over eight trunks, buffers beside it share them out
proc build_tree {root sinks levels prefix trunk_step {hubless 0}} {
    global tree_master
    set level 1
    foreach limits $levels {
        lassign $limits limit span
        set sinks [tree_level $sinks $limit $span ${prefix}_l$level]
        puts "tree $prefix level $level: [llength $sinks] buffers"
        incr level
    }
    set driver [driver_of $root]
    lassign [[$driver getInst] getLocation] root_x root_y

    # fan: the root drives a few buffers beside it, each of which drives the first repeaters of
    # up to eight trunks, so that the root mux sees a light load
    set count [llength $sinks]
    set ordered [lsort -integer -index 0 $sinks]
    set fans [list $root]
    set fan_count 1
    if {$count > 8} {
        set fans {}
        set fan_count [expr {($count + 7) / 8}]
        for {set fan 0} {$fan < $fan_count} {incr fan} {
            set buffer [tree_cell $tree_master ${prefix}_fan_$fan $root_x [expr {$root_y + 5440}]]
            [$buffer findITerm A] connect $root
            lappend fans [[$buffer findITerm X] getNet]
        }
    }
    set index 0
    set hub_repeaters {}
    foreach hub $ordered {
        lassign $hub x y iterm
        set vertical [expr {abs($y - $root_y)}]
        set length [expr {$vertical + abs($x - $root_x)}]
        set repeaters [expr {max(1, int(ceil($length / 1000.0 / $trunk_step)))}]
        lappend hub_repeaters $repeaters
        set net [lindex $fans [expr {$index * $fan_count / $count}]]
        for {set step 0} {$step < $repeaters} {incr step} {
            set along [expr {$length * $step / ($repeaters + 0.0)}]
            if {$along <= $vertical} {
                set px $root_x
                set py [expr {$root_y + ($y > $root_y ? 1 : -1) * $along}]
            } else {
                set px [expr {$root_x + ($x > $root_x ? 1 : -1) * ($along - $vertical)}]
                set py $y
            }
            set repeater [tree_cell $tree_master ${prefix}_trunk_${index}_$step $px $py]
            [$repeater findITerm A] connect $net
            set net [[$repeater findITerm X] getNet]
        }
        if {$hubless} {
            # the last repeater drives the hub's loads itself, which saves a stage on long trunks
            set hub [$iterm getInst]
            set hub_net [[$hub findITerm X] getNet]
            foreach load [$hub_net getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $hub
            odb::dbNet_destroy $hub_net
        } else {
            $iterm connect $net
        }
        incr index
    }
    set repeaters "[tcl::mathfunc::min {*}$hub_repeaters] to [tcl::mathfunc::max {*}$hub_repeaters]"
    puts "tree $prefix: [llength $sinks] hubs, $repeaters repeaters on each trunk"
}

# the sinks on a net as {x y iterm}, taken off it
proc take_sinks {net {skip {}}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] getName] in $skip} continue
        set box [$iterm getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        $iterm disconnect
    }
    return $sinks
}

# the built trees are kept as they stand by the repairs that follow
proc keep_tree {root} {
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set_dont_touch [get_nets -quiet [$net getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match *clk*buf* $master] && ![string match *sdlclkp* $master]} continue
            set_dont_touch [get_cells [$inst getName]]
            set output [[$inst findITerm [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
}

# the largest cell whose delay at ss into one clock buffer (0.23, 0.41, 0.55 and 0.88 ns by the
# Liberty's tables) stays under the gap; clkbuf_1 where the gap is smaller than all of them
proc delay_cell {gap} {
    expr {$gap > 0.95 ? "clkdlybuf4s50_1" : $gap > 0.6 ? "clkdlybuf4s25_1" : $gap > 0.45 ? "clkdlybuf4s15_1" : "clkbuf_1"}
}

# hubs of a tree that end early get delay cells at their inputs until their latest sink lies
# within tolerance of the tree's latest; returns the cells added
proc balance_hubs {prefix tolerance} {
    set top 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_l(\\d+)_\\d+\$" [$inst getName] -> level]} { set top [expr {max($top, $level)}] }
    }
    return [balance_level $prefix $top $tolerance]
}

# the buffers of one level of a tree, each delayed at its input until its latest sink lies within
# tolerance of the aim, by default the latest of the whole level before any delay; returns the aim
proc balance_level {prefix level tolerance {target ""}} {
    set hubs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_l${level}_\\d+\$" [$inst getName]]} { lappend hubs $inst }
    }
    set added 0
    for {set pass 0} {$pass < 6} {incr pass} {
        estimate_parasitics -placement
        set latest {}
        foreach hub $hubs {
            dict set latest $hub [max_arrival [tree_sinks [[$hub findITerm X] getNet]]]
        }
        # the aim is the latest hub before any delay, so that no cell chases one that overshot
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $latest]]
            foreach {hub arrival} [lrange [lsort -real -decreasing -stride 2 -index 1 $latest] 0 5] {
                lassign [$hub getLocation] x y
                puts [format "balance %s: hub %s at (%.0f, %.0f) ends at %.3f ns" $prefix [$hub getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $arrival]
            }
        }
        set count 0
        dict for {hub arrival} $latest {
            set gap [expr {$target - $arrival}]
            if {$gap <= $tolerance} continue
            set cell [delay_cell [expr {$gap - $tolerance / 2}]]
            lassign [$hub getLocation] x y
            insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins [get_pins [$hub getName]/A] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 2.72}]] \
                -buffer_name ${prefix}_delay -net_name ${prefix}_delay
            incr count
        }
        incr added $count
        puts [format "balance %s pass %d: %d of %d hubs over %.2f ns ahead of %.3f ns" $prefix $pass $count [llength $hubs] $tolerance $target]
        if {$count == 0} break
    }
    return $target
}

# pins that end more than tolerance ahead of the aim wait: a leaf whose loads all wait gets a delay
# cell ahead of it, any other group a leaf of its own first, which the next pass delays, so that
# each delay cell drives one input as delay_cell reckons; the parasitics are estimated again
# after each pass where the layout is placed only
proc delay_pins {pins aim tolerance name {placed 1}} {
    set block [ord::get_db_block]
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set groups {}
        set gaps {}
        set outputs {}
        foreach pin $pins {
            set gap [expr {$aim - [get_property [get_pins $pin] arrival_max_rise]}]
            if {$gap < $tolerance} continue
            set driver [driver_of [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]]
            set key [[$driver getInst] getName]
            dict lappend groups $key $pin
            dict set gaps $key [expr {[dict exists $gaps $key] ? min([dict get $gaps $key], $gap) : $gap}]
            dict set outputs $key $key/[[$driver getMTerm] getName]
        }
        if {![dict size $groups]} break
        dict for {driver group} $groups {
            set gap [dict get $gaps $driver]
            set inst [$block findInst $driver]
            set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [dict get $outputs $driver]]] -filter "direction == input"]]
            lassign [[$block findInst [file dirname [lindex $group 0]]] getLocation] x y
            set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 2.72}]]
            if {$loads == [llength $group] && [string match *clk*buf* [[$inst getMaster] getName]]} {
                insert_buffer -buffer_cell sky130_fd_sc_hd__[delay_cell $gap] -load_pins [get_pins $driver/A] \
                    -location $location -buffer_name $name -net_name $name
            } else {
                set cell [expr {[llength $group] > 1 ? "clkbuf_4" : [delay_cell $gap]}]
                insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins [get_pins $group] \
                    -location $location -buffer_name $name -net_name $name
            }
            incr added
        }
        if {$placed} { estimate_parasitics -placement }
        puts [format "delay %s pass %d: %d groups of pins over %.2f ns ahead of %.3f ns" $name $pass [dict size $groups] $tolerance $aim]
    }
    return $added
}
