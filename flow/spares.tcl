source flow/setup.tcl
read_db build/bsync/3_3_place.odb
set block [ord::get_db_block]
source flow/clock_procs.tcl

# island mix by kind, cell and count, twice over in the registers island (Floorplan and power grid,
# section Spare cells)
set spare_mix {
    inv   inv_4          3
    buf   buf_4          4
    nand2 nand2_2        3
    nor2  nor2_2         3
    and2  and2_2         2
    or2   or2_2          3
    xor2  xor2_2         1
    mux2  mux2_2         2
    dly   dlygate4sd3_1  1
    sdff  sdfxtp_2       2
    sdffr sdfrtp_2       1
}
set gates_per_tie 5
# every unit cell within the reach of an island's centre, less what the island's own cells spread
set reach 400.0
set spread 20.0
set sparse_cells 10

# unit logic
# Cells named after a u_* module, without the macros, their tie cells and the clock cells, which
# no change in metal takes from the spares.
set clock_cells [lmap inst [list [clock_mux core] [clock_mux half] [clock_mux hclk] {*}[clock_divider]] {$inst getName}]
set south_top -1e9
set north_bottom 1e9
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set unit_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tie_master || [$inst getName] in $clock_cells} continue
    if {![regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} continue
    set box [$inst getBBox]
    dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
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

# islands
# A grid over the units' cells in the band between the SRAM rows, with the fewest islands that
# keep every point of a grid rectangle within the reach of its centre, one island for the units'
# cells in each pin gap, and one at the centroid of u_regs and u_sched with the mix twice.
set band {}
set gaps {}
dict for {unit points} $unit_cells {
    foreach point $points {
        set y [expr {[lindex $point 1] * 1000}]
        if {$y > $north_bottom} {
            dict lappend gaps north $point
        } elseif {$y < $south_top} {
            dict lappend gaps south $point
        } else {
            lappend band $point
        }
    }
}
set xs [lmap point $band {lindex $point 0}]
set ys [lmap point $band {lindex $point 1}]
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]
set best {}
for {set rows 1} {$rows <= 4} {incr rows} {
    set half_height [expr {($top - $bottom) / $rows / 2}]
    if {$half_height >= $reach - $spread} continue
    set columns [expr {int(ceil(($east - $west) / (2 * ($reach - $spread - $half_height))))}]
    if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} { set best [list $rows $columns] }
}
lassign $best rows columns
set width [expr {($east - $west) / $columns}]
set height [expr {($top - $bottom) / $rows}]
puts [format "spares: band logic %.0f to %.0f um by %.0f to %.0f um, %d x %d rectangles of %.0f x %.0f um" \
    $west $east $bottom $top $columns $rows $width $height]

set islands {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$west + ($column + 0.5) * $width}]
        set y [expr {$bottom + ($row + 0.5) * $height}]
        set count 0
        foreach point $band {
            if {abs([lindex $point 0] - $x) <= $width / 2 && abs([lindex $point 1] - $y) <= $height / 2} { incr count }
        }
        set name [expr {$row < $rows / 2.0 ? "s" : "n"}][expr {$column + 1}]
        if {$rows > 2} { set name r[expr {$row + 1}]c[expr {$column + 1}] }
        if {$count < $sparse_cells} {
            puts "spares: rectangle $name holds $count unit cells and gets no island"
            continue
        }
        lappend islands [list $name $x $y 1]
    }
}
dict for {gap points} $gaps {
    lappend islands [list $gap {*}[centroid_of $points] 1]
}
lappend islands [list regs {*}[centroid_of [concat [dict get $unit_cells u_regs] [dict get $unit_cells u_sched]]] 2]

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
    lassign $island name x y copies
    set x [expr {int($x * 1000)}]
    set y [expr {int($y * 1000)}]
    set gates {}
    foreach {kind cell count} $spare_mix {
        for {set index 0} {$index < $count * $copies} {incr index} {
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

# islands as placed, the reach of every unit, area and leakage at tt
set placed {}
foreach inst $spares {
    regexp {^spare_([^_]+)_} [$inst getName] -> name
    set box [$inst getBBox]
    dict lappend placed $name [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set centres {}
dict for {name points} $placed {
    lassign [centroid_of $points] x y
    dict set centres $name [list $x $y]
    puts [format "spares: island %-5s at %7.1f %7.1f um, %d cells" $name $x $y [llength $points]]
}
dict for {unit points} $unit_cells {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lassign [centroid_of $points] x y
    set farthest 0.0
    foreach point $points {
        set nearest 1e9
        dict for {name centre} $centres {
            set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    puts [format "spares: %-16s %5d cells, centroid %4.0f %4.0f um, box %4.0f to %4.0f by %4.0f to %4.0f um, farthest %3.0f um from an island" \
        $unit [llength $points] $x $y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $farthest]
}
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
