source flow/setup.tcl
read_db $::build/2_3_scan.odb
read_sdc constraints/bsync_flow.sdc

set_routing_layers -signal met1-met4 -clock met3-met4

# every switching port gets its own buffer
buffer_ports -inputs -outputs -buffer_cell $buffer_master

# cells with NPC near their edges keep a site free on each side (npc.2)
set_placement_padding -masters $npc_edge_masters -left 1 -right 1

# clock roots and port registers
# They are set down before global placement and held there while it runs, so that the placer
# builds the rest around them. The clk_core root mux stands beside its pin in the south gap, and
# the divider, its buffer and the clk_half root mux beside it, so that the divider's clock is the
# root net itself and clk_half's tree starts on a shortest way to its sinks. The hclk root mux
# stands beside its pin at the north gap, so that the chip's driver sees the mux alone.
set block [ord::get_db_block]
source flow/clock_procs.tcl
set core [$block getCoreArea]
set anchors {}

# The block keeps release 1.6's points, so that its layout stays that release's: the divider's
# cells on one point 8 um east and two rows up of the root mux, which the legalizer spreads.
# The compact outline sets each cell on a legal site of its own, in rows and sites from the
# root mux.
if {$outline eq "block"} {
    set clk_core_box [[$block findBTerm clk_core] getBBox]
    set root_x [$clk_core_box xMin]
    set root_y [expr {[$core yMin] + 5440}]
    [clock_mux core] setLocation $root_x $root_y
    lappend anchors [clock_mux core]

    lassign [clock_divider] divider divider_buffer
    set divider_cells [list [clock_mux half] $divider $divider_buffer]
    # the divider's next-state gate too, since its output is the divider's own input
    foreach iterm [[[$divider findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend divider_cells [$iterm getInst] }
    }
    foreach inst $divider_cells {
        $inst setLocation [expr {$root_x + 8000}] [expr {$root_y + 5440}]
        lappend anchors $inst
    }

    set hclk_box [[$block findBTerm hclk] getBBox]
    [clock_mux hclk] setLocation [$hclk_box xMin] [expr {[$core yMax] - 10880}]
    lappend anchors [clock_mux hclk]
} else {
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    # cells and blockages already down
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Each cell goes to the free spot nearest its target within eight rows and a hundred sites: on a
    # site of a row, in the row's orientation, clear of the taps, the blockages and the cells set
    # before it. The spot is legal as it stands, so the legalizer need not move it.
    proc set_beside {inst x y} {
        global site_width row_height taken
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set reach_x [expr {100 * $site_width + $width}]
        set reach_y [expr {8 * $row_height + $height}]
        set near {}
        foreach box $taken {
            lassign $box lx ly ux uy
            if {$ux > $x - $reach_x && $lx < $x + $reach_x && $uy > $y - $reach_y && $ly < $y + $reach_y} { lappend near $box }
        }
        set best {}
        foreach row [[ord::get_db_block] getRows] {
            lassign [$row getOrigin] row_x row_y
            set dy [expr {abs($row_y - $y)}]
            if {$dy > 8 * $row_height} continue
            set step [$row getSpacing]
            set first [expr {max(0, ($x - $row_x) / $step - 100)}]
            set last [expr {min([$row getSiteCount] - ($width + $step - 1) / $step, ($x - $row_x) / $step + 100)}]
            for {set index $first} {$index <= $last} {incr index} {
                set lx [expr {$row_x + $index * $step}]
                set cost [expr {abs($lx - $x) + $dy}]
                if {$best ne "" && $cost >= [lindex $best 0]} continue
                set clear 1
                foreach box $near {
                    lassign $box bx by ux uy
                    if {$lx < $ux && $lx + $width > $bx && $row_y < $uy && $row_y + $height > $by} { set clear 0; break }
                }
                if {$clear} { set best [list $cost $lx $row_y [$row getOrient]] }
            }
        }
        if {$best eq ""} { error "clock cells: no free site near [$inst getName] at $x $y" }
        lassign $best - lx ly orient
        $inst setOrient $orient
        $inst setLocation $lx $ly
        lappend taken [list $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]]
    }

    set clk_core_box [[$block findBTerm clk_core] getBBox]
    set_beside [clock_mux core] [$clk_core_box xMin] [expr {[$core yMin] + 2 * $row_height}]
    lappend anchors [clock_mux core]

    # divider cells, in rows and sites from the clk_core root mux; the next-state gate too, since its
    # output is the divider's own input
    lassign [clock_divider] divider divider_buffer
    set next_state [driver_of [[$divider findITerm D] getNet]]
    if {$next_state eq "NULL"} { error "clock cells: nothing drives the divider's D input" }
    set next_state [$next_state getInst]
    lassign [[clock_mux core] getLocation] root_x root_y
    foreach {inst rows sites} [list $divider 1 0 $next_state 2 0 $divider_buffer 2 4 [clock_mux half] 2 9] {
        set_beside $inst [expr {$root_x + $sites * $site_width}] [expr {$root_y + $rows * $row_height}]
        lappend anchors $inst
    }

    set hclk_box [[$block findBTerm hclk] getBBox]
    set_beside [clock_mux hclk] [$hclk_box xMin] [expr {[$core yMax] - 4 * $row_height}]
    lappend anchors [clock_mux hclk]
}

foreach inst $anchors { $inst setPlacementStatus FIRM }

# the band holds the logic at about 15% of its area, so the target density keeps neighbours close
# rather than spreading them over the band
set seed [expr {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne "" ? [list -random_seed $::env(PLACE_SEED)] : {}}]
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1 {*}$seed

# the legalizer takes them from here
foreach inst $anchors { $inst setPlacementStatus PLACED }

save_stage 3_1_global_place
