# clock trees built level by level from the sinks up

# largest load of each size within the stage aim at ss (doc/clocks.rst, Cell sizes)
set clock_sizes {
    clkbuf {clkbuf_4 0.035 clkbuf_8 0.070 clkbuf_16 1e9}
    sdlclkp {sdlclkp_2 0.030 sdlclkp_4 1e9}
}
# extracted clock wire, pF per um, and the wire of a group as a multiple of its half-perimeter
set clock_wire_cap 0.000192
set clock_wire_spread 1.3

set clock_cell_count {}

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

# a new tree cell at a place, named prefix_N, driving a net of its own
proc tree_cell {master prefix x y} {
    global clock_cell_count
    dict incr clock_cell_count $prefix
    set name ${prefix}_[expr {[dict get $clock_cell_count $prefix] - 1}]
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    lassign [tree_spot $x $y] x y
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    # a net never shares its instance's name, which the sign-off's parasitics would take for the cell
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm [output_term $inst]] connect $net
    return $inst
}

proc output_term {inst} {
    expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}
}

proc input_term {inst} {
    expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# input capacitance of a pin, from the Liberty
proc pin_cap {iterm} {
    global pin_caps
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists pin_caps($key)]} {
        set pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $pin_caps($key)
}

# a cell's load: its loads' pins and a wire of spread times the half-perimeter of them all
proc cell_load {inst} {
    global clock_wire_cap clock_wire_spread
    set net [[$inst findITerm [output_term $inst]] getNet]
    set box [$inst getBBox]
    set lx [$box xMin]; set hx [$box xMax]; set ly [$box yMin]; set hy [$box yMax]
    set pins 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pins [expr {$pins + [pin_cap $iterm]}]
        set box [$iterm getBBox]
        set lx [expr {min($lx, [$box xMin])}]; set hx [expr {max($hx, [$box xMax])}]
        set ly [expr {min($ly, [$box yMin])}]; set hy [expr {max($hy, [$box yMax])}]
    }
    expr {$pins + $clock_wire_spread * (($hx - $lx) + ($hy - $ly)) / 1000.0 * $clock_wire_cap}
}

# the smallest size of the cell's family whose load limit holds its load
proc size_cell {inst} {
    global clock_sizes
    set family [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "sdlclkp" : "clkbuf"}]
    set load [cell_load $inst]
    foreach {size limit} [dict get $clock_sizes $family] {
        if {$load <= $limit} break
    }
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
    return $load
}

proc centroid {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# clusters of at most limit items within a half-perimeter span, split along the longer side
# into groups of whole shares
proc gate_clusters {items limit span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && $width + $height <= $span} { return [list $items] }
    if {$count < 2} { return [list $items] }
    set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
    set left [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    concat [gate_clusters [lrange $sorted 0 [expr {$left - 1}]] $limit $span] \
        [gate_clusters [lrange $sorted $left end] $limit $span]
}

# one level: the items {x y iterm} grouped, each group on a new buffer sized to its load;
# returns the buffers' inputs as items
proc tree_level {items limit span prefix {sized 1}} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set inputs {}
    foreach group [gate_clusters $items $limit [expr {$span * 1000}]] {
        lassign [centroid $group] x y
        set buffer [tree_cell $master $prefix $x $y]
        set net [[$buffer findITerm X] getNet]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        if {$sized} { size_cell $buffer }
        lassign [$buffer getLocation] bx by
        lappend inputs [list $bx $by [$buffer findITerm A]]
    }
    return $inputs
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

# gated subtrees
# Each clock gate is copied once per group of its registers, on the same enable and test enable,
# and each copy drives leaves of its own group, so that the gate stands a leaf above its
# registers like a first-level buffer; the first group keeps the gate of the netlist. Returns the
# inputs of the gates and copies as items.
proc gated_subtrees {gates copy_limit copy_span leaf_limit leaf_span prefix} {
    set block [ord::get_db_block]
    set inputs {}
    set copies 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set registers [take_sinks $gated]
        if {![llength $registers]} continue
        set flat [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
        set index 0
        foreach group [gate_clusters $registers $copy_limit [expr {$copy_span * 1000}]] {
            set leaves [tree_level $group $leaf_limit $leaf_span ${prefix}_leaf]
            if {$index == 0} {
                set copy $gate
                set net $gated
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] gate_copy_${index}_$flat]
                foreach pin {GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block gated_copy_${index}_$flat]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                incr copies
            }
            foreach leaf $leaves {
                [lindex $leaf 2] connect $net
            }
            lassign [tree_spot {*}[centroid $leaves]] x y
            $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
            $copy setPlacementStatus PLACED
            size_cell $copy
            lassign [$copy getLocation] cx cy
            lappend inputs [list $cx $cy [$copy findITerm CLK]]
            incr index
        }
    }
    puts "tree $prefix: [llength $gates] gates, $copies copies of at most $copy_limit registers within $copy_span um"
    return $inputs
}

# trunks
# The loads below are grouped into regions, and each region is joined to the root by a repeater
# beside the root driver whose wire runs to the region and drives the region's loads itself.
proc build_trunks {root loads region_limit region_span prefix} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set driver [driver_of $root]
    lassign [[$driver getInst] getLocation] root_x root_y
    set regions [gate_clusters $loads $region_limit [expr {$region_span * 1000}]]
    foreach group $regions {
        set repeater [tree_cell $master ${prefix}_trunk $root_x $root_y]
        [$repeater findITerm A] connect $root
        foreach item $group {
            [lindex $item 2] connect [[$repeater findITerm X] getNet]
        }
    }
    puts "tree $prefix: [llength $regions] regions"
}

# sectors
# The hubs are split into sectors by location. Each sector has one repeater beside the root
# driver, whose wire runs to the sector's centroid, where one branch repeater for each hub of the
# sector stands, driving that hub. Every sink thus passes two repeaters between the root and
# its hub. They stay clkbuf_16 until the balance, which slows the near sectors by their size.
proc build_sectors {root hubs sectors prefix} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set driver [driver_of $root]
    lassign [[$driver getInst] getLocation] root_x root_y
    set limit [expr {([llength $hubs] + $sectors - 1) / $sectors}]
    set sector 0
    set repeaters {}
    foreach group [gate_clusters $hubs $limit 1e12] {
        lassign [centroid $group] x y
        set trunk [tree_cell $master ${prefix}_trunk_$sector $root_x $root_y]
        [$trunk findITerm A] connect $root
        foreach hub $group {
            set branch [tree_cell $master ${prefix}_trunk_${sector}_branch $x $y]
            [$branch findITerm A] connect [[$trunk findITerm X] getNet]
            [lindex $hub 2] connect [[$branch findITerm X] getNet]
            lappend repeaters $branch
        }
        incr sector
    }
    puts "tree $prefix: $sector sectors, [llength $hubs] hubs"
}

# balance by size
# From the root down, a tree cell whose sinks all end more than tolerance ahead of the aim is
# resized to the size of its family that brings its latest sink closest to the aim without
# passing it, as long as its output slew stays within the limit: the leaves' limit where it
# drives registers or memories, the tree's elsewhere. Smaller cells are slower on the same load,
# so near branches wait on their own weaker drivers rather than on delay cells.
set balance_sizes {
    clkbuf {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
    sdlclkp {sdlclkp_1 sdlclkp_2 sdlclkp_4}
}

proc tree_cells_down {root} {
    set cells {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match *clkbuf* $master] && ![string match *sdlclkp* $master]} continue
            lappend cells $inst
            lappend queue [[$inst findITerm [output_term $inst]] getNet]
        }
    }
    return $cells
}

proc balance_sizes {cells aim tolerance leaf_slew tree_slew} {
    global balance_sizes
    set changed 0
    foreach inst $cells {
        set output [[$inst findITerm [output_term $inst]] getNet]
        set sinks [tree_sinks $output]
        if {![llength $sinks]} continue
        set latest [max_arrival $sinks]
        if {$aim - $latest <= $tolerance} continue
        set limit $tree_slew
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] findITerm Q] ne "NULL")} {
                set limit $leaf_slew
            }
        }
        set family [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "sdlclkp" : "clkbuf"}]
        set pin [get_pins [$inst getName]/[output_term $inst]]
        set original [[$inst getMaster] getName]
        set best $original
        set best_gap [expr {$aim - $latest}]
        foreach size [dict get $balance_sizes $family] {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
            set arrival [max_arrival $sinks]
            set gap [expr {$aim - $arrival}]
            if {$gap >= 0 && $gap < $best_gap && [get_property $pin slew_max_rise] <= $limit} {
                set best sky130_fd_sc_hd__$size
                set best_gap $gap
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $original} { incr changed }
    }
    return $changed
}

# slew on the routed wires
# The route stage's antenna repair hangs load gates and repeaters on clock nets as on any other,
# and the ECO's balance cells drive leaf wires that are not routed yet, so a tree cell can end past
# its slew limit once routed. A cell whose timed slew passes the limit, or, for cells on unrouted
# nets, whose load by the clock stage's wire model passes the load limit of its size (Cell
# sizes), takes the smallest larger size of its family that meets both, or the largest.
proc mend_slews {cells leaf_slew tree_slew {unrouted 0}} {
    global balance_sizes clock_sizes
    set changed 0
    foreach inst $cells {
        set output [[$inst findITerm [output_term $inst]] getNet]
        set limit $tree_slew
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] findITerm Q] ne "NULL")} {
                set limit $leaf_slew
            }
        }
        set pin [get_pins [$inst getName]/[output_term $inst]]
        set family [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "sdlclkp" : "clkbuf"}]
        set load [expr {$unrouted ? [cell_load $inst] : 0.0}]
        set fits [expr {[get_property $pin slew_max] <= $limit && [load_fits $inst $family $load]}]
        if {$fits} continue
        set sizes [dict get $balance_sizes $family]
        set index [lsearch $sizes [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]]
        foreach size [lrange $sizes [expr {$index + 1}] end] {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
            if {[get_property $pin slew_max] <= $limit && [load_fits $inst $family $load]} break
        }
        incr changed
    }
    return $changed
}

# the load limit of a cell's size in the table of Cell sizes; sizes below the table have none
proc load_fits {inst family load} {
    global clock_sizes
    set size [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    set limits [dict get $clock_sizes $family]
    if {![dict exists $limits $size]} { return 1 }
    expr {$load <= [dict get $limits $size]}
}

# branch sizes
# A branch without delay cells is brought to its aim by its cells' sizes alone: from the root down,
# each cell takes the size, clkbuf_1 included, whose sinks land nearest the aim on either side
# within the slew limits, judged by their latest arrival, or by their mean where a cell feeds
# several regions. Since a cell's size changes the load and so the arrival of the cells above it,
# the passes repeat until no cell changes.
proc size_branch {cells aim leaf_slew tree_slew {figure max_arrival} {passes 4}} {
    set changed 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set count 0
        foreach inst $cells {
            set output [[$inst findITerm X] getNet]
            set sinks [tree_sinks $output]
            if {![llength $sinks]} continue
            set limit $tree_slew
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] findITerm Q] ne "NULL")} {
                    set limit $leaf_slew
                }
            }
            set pin [get_pins [$inst getName]/X]
            set original [[$inst getMaster] getName]
            set best $original
            set best_gap [expr {abs([$figure $sinks] - $aim)}]
            foreach size {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16} {
                $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
                set gap [expr {abs([$figure $sinks] - $aim)}]
                if {$gap < $best_gap - 0.005 && [get_property $pin slew_max_rise] <= $limit} {
                    set best sky130_fd_sc_hd__$size
                    set best_gap $gap
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            if {$best ne $original} { incr count }
        }
        incr changed $count
        if {!$count} break
    }
    return $changed
}

# first-level cells, the gate copies and first-level buffers below the hubs (or the cells below
# another level), whose sinks all end more than tolerance ahead of the aim get a delay cell at
# their input, chosen by the gap
proc pad_first_level {root aim tolerance name {above {_hub_\d+$}}} {
    set block [ord::get_db_block]
    set padded 0
    foreach inst [tree_cells_down $root] {
        if {![regexp $above [$inst getName]]} continue
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set sinks [tree_sinks [[$cell findITerm [output_term $cell]] getNet]]
            if {![llength $sinks]} continue
            set gap [expr {$aim - [max_arrival $sinks]}]
            if {$gap <= $tolerance} continue
            lassign [$cell getLocation] x y
            insert_buffer -buffer_cell sky130_fd_sc_hd__[delay_cell [expr {$gap - $tolerance / 2}]] \
                -load_pins [get_pins [$cell getName]/[input_term $cell]] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 2.72}]] -buffer_name $name -net_name $name
            incr padded
        }
    }
    return $padded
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
            set output [[$inst findITerm [output_term $inst]] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
}

# the largest cell whose delay at ss into one clock buffer (0.23, 0.41, 0.55 and 0.88 ns by the
# Liberty's tables) stays under the gap; clkbuf_1 where the gap is smaller than all of them
proc delay_cell {gap} {
    expr {$gap > 0.95 ? "clkdlybuf4s50_1" : $gap > 0.6 ? "clkdlybuf4s25_1" : $gap > 0.45 ? "clkdlybuf4s15_1" : "clkbuf_1"}
}

# a delay cell whose loads then end past the cap is made stronger, and taken out again where
# even a clkbuf_16 passes it; returns whether the cell stays
proc settle_delay {cell pins cap} {
    foreach size {clkbuf_8 clkbuf_16} {
        if {[max_arrival $pins] <= $cap} { return 1 }
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
        if {[[$cell getMaster] getArea] < [$master getArea]} { $cell swapMaster $master }
    }
    if {[max_arrival $pins] <= $cap} { return 1 }
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    return 0
}
