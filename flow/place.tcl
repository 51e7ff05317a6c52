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

# the divider and the clk_half root mux go beside the registers that clk_half clocks, so that
# its tree starts where its sinks are; the divider's clock then comes as an early tap of clk_core
set block [ord::get_db_block]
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
