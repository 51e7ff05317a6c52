source flow/setup.tcl
read_db $::build/3_3_place.odb
set block [ord::get_db_block]
source flow/clock_procs.tcl

# island mix by kind, cell and count, in every island and in the registers island (Floorplan and
# power grid, section Spare cells)
set spare_mix {
    inv   inv_4          1  1
    buf   buf_4          1  1
    nand2 nand2_2        1  1
    nor2  nor2_2         1  5
    and2  and2_2         1  1
    or2   or2_2          1  6
    xor2  xor2_2         1  1
    mux2  mux2_2         1  2
    dly   dlygate4sd3_1  1  1
    sdff  sdfxtp_2       1  2
    sdffr sdfrtp_2       1  1
}
# one tie cell for every seven gates, and the reach and spread of an island (Floorplan and power
# grid, section Spare cells)
set gates_per_tie 7
set reach 300.0
set spread 40.0

# unit logic
# Cells named after a u_* module, without the macros, their tie cells and the clock cells (root
# muxes, divider and clock gates), which no change in metal takes from the spares. Places are
# cell origins in um, as the spare islands check reads them from the DEF.
set clock_cells [lmap inst [list [clock_mux core] [clock_mux half] [clock_mux hclk] {*}[clock_divider]] {$inst getName}]
set unit_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tie_master || [$inst getName] in $clock_cells} continue
    if {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} continue
    if {![regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    dict lappend unit_cells $unit [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_distance {point centres} {
    set nearest 1e9
    foreach centre $centres {
        set nearest [expr {min($nearest, [distance $point $centre])}]
    }
    return $nearest
}

proc centroid_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# the median in x and in y, the point with the least wire in x plus y to the cells
proc median_of {points} {
    set middle [expr {[llength $points] / 2}]
    list [lindex [lsort -real [lmap point $points {lindex $point 0}]] $middle] \
        [lindex [lsort -real [lmap point $points {lindex $point 1}]] $middle]
}

# Groups of cells, each within a radius of its median: one group to start with, then another
# started at the cell farthest from every median, with the cells given again to their nearest
# median until the medians stand still.
proc cover {points radius} {
    set medians [list [median_of $points]]
    while {1} {
        for {set round 0} {$round < 20} {incr round} {
            array unset members
            foreach point $points {
                lassign $point x y
                set best 0
                set best_distance 1e9
                set index 0
                foreach median $medians {
                    lassign $median mx my
                    set d [expr {abs($x - $mx) + abs($y - $my)}]
                    if {$d < $best_distance} {
                        set best $index
                        set best_distance $d
                    }
                    incr index
                }
                lappend members($best) $point
            }
            set moved {}
            for {set index 0} {$index < [llength $medians]} {incr index} {
                lappend moved [expr {[info exists members($index)] ? [median_of $members($index)] : [lindex $medians $index]}]
            }
            if {$moved eq $medians} break
            set medians $moved
        }
        set farthest {}
        set farthest_distance 0.0
        foreach point $points {
            set d [nearest_distance $point $medians]
            if {$d > $farthest_distance} {
                set farthest $point
                set farthest_distance $d
            }
        }
        if {$farthest_distance <= $radius} break
        lappend medians $farthest
    }
    set result {}
    for {set index 0} {$index < [llength $medians]} {incr index} {
        if {[info exists members($index)]} { lappend result [list [lindex $medians $index] [llength $members($index)]] }
    }
    return $result
}

# islands
# The registers island stands at the median of u_regs and u_sched with its own mix. Then each
# unit, the largest first, gets islands at the medians of its cells that no island reaches yet,
# split so that every cell lies within the reach less the spread of one, since an island's centre
# can stand up to the spread from the point it was aimed at.
set islands [list [list regs {*}[median_of [concat [dict get $unit_cells u_regs] [dict get $unit_cells u_sched]]] 1]]
set radius [expr {$reach - $spread}]
set units [lsort -command {apply {{a b} {
    set count [expr {[llength [dict get $::unit_cells $b]] - [llength [dict get $::unit_cells $a]]}]
    expr {$count ? $count : [string compare $a $b]}
}}} [dict keys $unit_cells]]
foreach unit $units {
    set targets [lmap island $islands {lrange $island 1 2}]
    set points [dict get $unit_cells $unit]
    set open {}
    foreach point $points {
        if {[nearest_distance $point $targets] > $radius} { lappend open $point }
    }
    if {![llength $open]} {
        puts "spares: $unit, [llength $points] cells, within reach of the islands before it"
        continue
    }
    set index 0
    foreach group [cover $open $radius] {
        lassign $group median count
        set name [string map {_ {}} [string range $unit 2 end]][incr index]
        lappend islands [list $name {*}$median 0]
        puts [format "spares: island %-12s at %7.1f %7.1f um for %4d of the %4d cells of %s" $name {*}$median $count [llength $points] $unit]
    }
}

# free sites
# Each row keeps the spans that cells and placement blockages take; a cell on the NPC list
# takes a site more on each side, and so does every spare tie cell.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
set row_spans {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set taken {}
proc take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}

proc first_row {y} {
    global row_base row_height
    expr {$y - ($y - $row_base) % $row_height}
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] in $npc_edge_masters ? $site_width : 0}]
    for {set y [first_row [$box yMin]]} {$y < [$box yMax]} {incr y $row_height} {
        take $y [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [first_row [$box yMin]]} {$y < [$box yMax]} {incr y $row_height} {
        take $y [$box xMin] [$box xMax]
    }
}

# the free span of a cell nearest to a point in one row, or nothing
proc slot_in_row {y x cell_width pad} {
    global row_spans taken site_width
    set best {}
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach span [dict get $row_spans $y] {
        lassign $span row_x0 row_x1
        set free_x $row_x0
        foreach used [concat $spans [list [list $row_x1 $row_x1]]] {
            lassign $used used_x0 used_x1
            set gap_x1 [expr {min($used_x0, $row_x1)}]
            set x0 [expr {$free_x + $pad}]
            set x1 [expr {$gap_x1 - $pad - $cell_width}]
            if {$x1 >= $x0} {
                set want [expr {min(max($x - $cell_width / 2, $x0), $x1)}]
                set want [expr {$row_x0 + (($want - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                if {$want > $x1} { incr want -$site_width }
                if {$want >= $x0 && ($best eq "" || abs($want + $cell_width / 2 - $x) < abs([lindex $best 0] + $cell_width / 2 - $x))} {
                    set best [list $want]
                }
            }
            set free_x [expr {max($free_x, $used_x1)}]
            if {$free_x >= $row_x1} break
        }
    }
    return $best
}

proc place_spare {inst x y pad} {
    global row_spans row_orient row_height site_width
    set cell_width [[$inst getMaster] getWidth]
    set best {}
    set rows_by_distance [lsort -integer -index 1 [lmap row_y [dict keys $row_spans] {
        list $row_y [expr {abs($row_y + $row_height / 2 - $y)}]
    }]]
    foreach entry $rows_by_distance {
        lassign $entry row_y dy
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set slot [slot_in_row $row_y $x $cell_width [expr {$pad * $site_width}]]
        if {$slot eq ""} continue
        set distance [expr {abs($slot + $cell_width / 2 - $x) + $dy}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $slot $row_y] }
    }
    if {$best eq ""} { error "spares: no free site for [$inst getName]" }
    lassign $best distance slot_x slot_y
    $inst setOrient [dict get $row_orient $slot_y]
    $inst setLocation $slot_x $slot_y
    $inst setPlacementStatus PLACED
    take $slot_y [expr {$slot_x - $pad * $site_width}] [expr {$slot_x + $cell_width + $pad * $site_width}]
}

# cells
# Every input is tied low through a tie cell of the island, one for each few gates; outputs stay
# open. Tie cell, gates and nets are dont_touch, so that no repair uses, sizes or buffers them.
set db [ord::get_db]
set spares {}
set low_nets {}
foreach island $islands {
    lassign $island name x y registers
    set x [expr {int($x * 1000)}]
    set y [expr {int($y * 1000)}]
    set gates {}
    foreach {kind cell count registers_count} $spare_mix {
        if {$registers} { set count $registers_count }
        for {set index 0} {$index < $count} {incr index} {
            lappend gates [list spare_${name}_${kind}_$index sky130_fd_sc_hd__$cell]
        }
    }
    set tie_count 0
    for {set first 0} {$first < [llength $gates]} {incr first $gates_per_tie} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${name}_tie_$tie_count]
        place_spare $tie $x $y 1
        set low [odb::dbNet_create $block spare_${name}_low_$tie_count]
        [$tie findITerm LO] connect $low
        lappend spares $tie
        lappend low_nets $low
        incr tie_count
        foreach gate [lrange $gates $first [expr {$first + $gates_per_tie - 1}]] {
            lassign $gate gate_name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $gate_name]
            place_spare $inst $x $y 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend spares $inst
        }
    }
}
foreach inst $spares { $inst setDoNotTouch 1 }
foreach net $low_nets { $net setDoNotTouch 1 }

# legalize the spares alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# islands as placed: spread, the reach of every unit, area and leakage at tt
set placed {}
foreach inst $spares {
    regexp {^spare_([^_]+)_} [$inst getName] -> name
    lassign [$inst getLocation] x y
    dict lappend placed $name [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set centres {}
set faults 0
dict for {name points} $placed {
    set centre [centroid_of $points]
    dict set centres $name $centre
    set widest 0.0
    foreach point $points {
        set widest [expr {max($widest, [distance $point $centre])}]
    }
    puts [format "spares: island %-12s at %7.1f %7.1f um, %d cells, spread %4.1f um" $name {*}$centre [llength $points] $widest]
    if {$widest > $spread} {
        puts "spares: island $name spreads [format %.1f $widest] um, over $spread um"
        incr faults
    }
}
dict for {unit points} $unit_cells {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set farthest 0.0
    foreach point $points {
        set farthest [expr {max($farthest, [nearest_distance $point [dict values $centres]])}]
    }
    puts [format "spares: %-16s %5d cells, centroid %4.0f %4.0f um, box %4.0f to %4.0f by %4.0f to %4.0f um, farthest %3.0f um from an island" \
        $unit [llength $points] {*}[centroid_of $points] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $farthest]
    if {$farthest > $reach} {
        puts "spares: $unit has a cell [format %.0f $farthest] um from every island, over $reach um"
        incr faults
    }
}
if {$faults} { error "spares: $faults islands or units out of bounds" }
set area 0.0
foreach inst $spares {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
}
with_output_to_variable text { report_power -corner tt_025C_1v80 -instances [get_cells spare_*] -digits 6 }
set leakage 0.0
foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+spare_} $line -> watts]} { set leakage [expr {$leakage + $watts}] }
}
puts [format "spares: %d cells in %d islands, %.1f um2, leakage at tt %.2f nW" \
    [llength $spares] [dict size $centres] $area [expr {$leakage * 1e9}]]

save_stage 3_4_spares
