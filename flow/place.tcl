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

set row_site [[lindex [$block getRows] 0] getSite]
set site_w [$row_site getWidth]
set row_h [$row_site getHeight]

set clk_core_box [[$block findBTerm clk_core] getBBox]
set root_x [$clk_core_box xMin]
set root_y [expr {[$core yMin] + 2 * $row_h}]
[clock_mux core] setLocation $root_x $root_y
lappend anchors [clock_mux core]

lassign [clock_divider] divider divider_buffer
set divider_cells [list [clock_mux half] $divider $divider_buffer]
# the divider's next-state gate too, since its output is the divider's own input
foreach iterm [[[$divider findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend divider_cells [$iterm getInst] }
}
if {$outline eq "block"} {
    # release 1.6's point, 8 um east and two rows up, on which the legalizer spreads them; kept
    # so that the block's layout stays that release's
    foreach inst $divider_cells {
        $inst setLocation [expr {$root_x + 8000}] [expr {$root_y + 2 * $row_h}]
        lappend anchors $inst
    }
} else {
    # side by side two rows up, from 18 sites east of the root mux, a site apart, on the rows' grid
    set core_lx [$core xMin]
    set x [expr {$core_lx + (($root_x - $core_lx) / $site_w + 18) * $site_w}]
    foreach inst $divider_cells {
        $inst setLocation $x [expr {$root_y + 2 * $row_h}]
        $inst setOrient [expr {(($root_y - [$core yMin]) / $row_h) % 2 ? "MX" : "R0"}]
        lappend anchors $inst
        set x [expr {$x + [[$inst getMaster] getWidth] + $site_w}]
    }
}

set hclk_box [[$block findBTerm hclk] getBBox]
[clock_mux hclk] setLocation [$hclk_box xMin] [expr {[$core yMax] - 4 * $row_h}]
lappend anchors [clock_mux hclk]

foreach inst $anchors { $inst setPlacementStatus FIRM }

# the band holds the logic at about 15% of its area, so the target density keeps neighbours close
# rather than spreading them over the band
set seed [expr {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne "" ? [list -random_seed $::env(PLACE_SEED)] : {}}]
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1 {*}$seed

# the legalizer takes them from here
foreach inst $anchors { $inst setPlacementStatus PLACED }

save_stage 3_1_global_place
