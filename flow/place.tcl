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

# the divider, its buffer and the clk_half root mux go beside the clk_core root mux, so that the
# divider's clock is the root net itself and clk_half's tree starts on a shortest way to its sinks
set block [ord::get_db_block]
source flow/clock_procs.tcl
lassign [[clock_mux core] getLocation] root_x root_y
lassign [clock_divider] divider divider_buffer
set divider_cells [list [clock_mux half] $divider $divider_buffer]
# the divider's next-state gate too, since its output is the divider's own input
foreach iterm [[[$divider findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend divider_cells [$iterm getInst] }
}
# two rows up and a few sites east of the root mux; the legalizer spreads them from there
foreach inst $divider_cells {
    $inst setLocation [expr {$root_x + 8000}] [expr {$root_y + 5440}]
}

# the hclk root mux goes beside its port at the north gap, so that the port drives one short wire
# and the chip's driver sees the mux alone
set hclk_box [[$block findBTerm hclk] getBBox]
set core [$block getCoreArea]
# four rows below the core's top edge, under the pin
[clock_mux hclk] setLocation [$hclk_box xMin] [expr {[$core yMax] - 10880}]

save_stage 3_1_global_place
