source flow/setup.tcl
read_db build/bsync/2_3_scan.odb
read_sdc constraints/bsync_flow.sdc

set_routing_layers -signal met1-met4 -clock met3-met4

# every switching port gets its own buffer
buffer_ports -inputs -outputs -buffer_cell $buffer_master

# cells with NPC near their edges keep a site free on each side (npc.2)
set_placement_padding -masters $npc_edge_masters -left 1 -right 1

# the band holds the logic at about 15% of its area, so the target density keeps neighbours close
# rather than spreading them over the band
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# registers behind each clock gate
# Left to the placer, the registers of one gate follow the bit lanes of the logic they feed and
# spread over the whole table or datapath, so every gate needed three or four tree levels. Each
# gate and its registers are held to a box of their own, sized for the registers at 45% density.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 2.72
proc gated_group {gate} {
    set members [list $gate]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend members [$iterm getInst] }
    }
    return $members
}
proc members_area {members} {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}
proc centroid {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
proc fence {name members box} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
}

set entries {}
set others {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_seq_table\.entries\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
        dict set entries $index $inst
    } else {
        lappend others $inst
    }
}

# sequence-table entries: sixteen columns by four rows along the top of the band, under the
# AHB pin gap that writes them, in entry order so that the read multiplexer's neighbours sit
# side by side (bit 0 of the index west to east, bit 1 north to south, then the next pairs)
set entry_area 0.0
foreach index [dict keys $entries] {
    set entry_area [expr {max($entry_area, [members_area [gated_group [dict get $entries $index]]])}]
}
set box_height [expr {ceil(sqrt($entry_area / 0.45) / $row_height) * $row_height}]
set box_width [expr {ceil($entry_area / 0.45 / $box_height)}]
set gap 12.0
set array_width [expr {16 * $box_width + 15 * $gap}]
set array_height [expr {4 * $box_height + 3 * $gap}]
set table [list]
foreach index [dict keys $entries] { lappend table {*}[gated_group [dict get $entries $index]] }
lassign [centroid $table] table_x table_y
set core [$block getCoreArea]
set band_top [expr {[$core yMax] / double($dbu) - 416.54 - 12.0}]
set array_lx [expr {$table_x / $dbu - $array_width / 2}]
set array_uy $band_top
foreach index [dict keys $entries] {
    set column [expr {($index & 1) | (($index >> 1) & 2) | (($index >> 2) & 4) | (($index >> 2) & 8)}]
    set row [expr {(($index >> 1) & 1) | (($index >> 2) & 2)}]
    set lx [expr {$array_lx + $column * ($box_width + $gap)}]
    set uy [expr {$array_uy - $row * ($box_height + $gap)}]
    set box [list [expr {round($lx * $dbu)}] [expr {round(($uy - $box_height) * $dbu)}] \
        [expr {round(($lx + $box_width) * $dbu)}] [expr {round($uy * $dbu)}]]
    fence entry_$index [gated_group [dict get $entries $index]] $box
}
puts [format "place: 64 entry boxes of %.1f x %.1f um in %.0f x %.0f um from (%.0f, %.0f)" \
    $box_width $box_height $array_width $array_height $array_lx [expr {$array_uy - $array_height}]]

# the other gates keep the centre the placer gave their registers
foreach gate $others {
    set members [gated_group $gate]
    set side [expr {ceil(sqrt([members_area $members] / 0.45) / $row_height) * $row_height}]
    lassign [centroid $members] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set box [list [expr {round(($x - $side / 2) * $dbu)}] [expr {round(($y - $side / 2) * $dbu)}] \
        [expr {round(($x + $side / 2) * $dbu)}] [expr {round(($y + $side / 2) * $dbu)}]]
    fence gate_[llength [$block getRegions]] $members $box
    puts [format "place: %s and %d registers in %.1f um box at (%.0f, %.0f)" [$gate getName] \
        [expr {[llength $members] - 1}] $side $x $y]
}
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# each gate at the centre of its registers
foreach gate [concat [dict values $entries] $others] {
    set registers [lrange [gated_group $gate] 1 end]
    lassign [centroid $registers] x y
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
}

# the divider and the clk_half root mux go beside the registers that clk_half clocks, so that
# its tree starts where its sinks are; the divider's clock then comes as an early tap of clk_core
set half_root [[$block findInst u_clk_mux_half.u_cell] findITerm X]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [[$half_root getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
set near_x [expr {$sum_x / $count - 20000}]
set near_y [expr {$sum_y / $count}]
foreach inst [$block getInsts] {
    if {[string match u_clk_div.* [$inst getName]] || [$inst getName] eq "u_clk_mux_half.u_cell"} {
        $inst setLocation $near_x $near_y
    }
}

save_stage 3_1_global_place
