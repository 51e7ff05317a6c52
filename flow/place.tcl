source flow/setup.tcl
read_db build/bsync/2_3_scan.odb
read_sdc constraints/bsync_flow.sdc

set_routing_layers -signal met1-met4 -clock met3-met4

# every switching port gets its own buffer
buffer_ports -inputs -outputs -buffer_cell $buffer_master

# cells with NPC near their edges keep a site free on each side (npc.2)
set_placement_padding -masters $npc_edge_masters -left 1 -right 1

# unit regions in data order
# Global placement holds each unit in a box of the band: the west registers at the west pins, the
# sample delay's seven stages along a lane at the south of the band, the sequence table with the
# scheduler and the register block in the middle of the band north of the lane, then converter,
# rotators and gearbox to the east pins, and the AHB logic in the north gap. The engine has no box
# and finds its tables' pins round the sequence table. The boxes are derived in the floorplan
# description, section Unit regions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name.u_macro]
    if {$inst eq "NULL"} { error "no memory $name.u_macro" }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
lassign [macro_box u_curv_a] table_lx - gap_lx south_uy
lassign [macro_box u_start_phase_a] - north_ly
lassign [macro_box u_run_phase] - - ahb_lx
lassign [macro_box u_run_rate] ahb_ux - table_ux
set band_ly [expr {$south_uy + 10.0}]
set band_uy [expr {$north_ly - 10.0}]
set band_mid [expr {($south_uy + $north_ly) / 2}]
set table_mid [expr {($table_lx + $table_ux) / 2}]

# neighbouring boxes stand a channel apart, which takes the cells of no region
set channel 20.0
set half [expr {$channel / 2}]
set west_ux [expr {$core_lx + 60.0}]
set lane_uy [expr {$band_ly + 70.0}]
set sincos_ux [expr {$table_ux + 250.0}]
set gearbox_lx [expr {$core_ux - 150.0}]

# the sample delay's seven stages in turn along the lane, so that each carries the data a seventh
# of the way to the rotators
set lane_lx [expr {$west_ux + $channel}]
set stage_width [expr {($sincos_ux - $lane_lx) / 7}]
for {set stage 1} {$stage <= 7} {incr stage} {
    set lx [expr {$lane_lx + ($stage - 1) * $stage_width}]
    lappend delay_regions delay_$stage [list [list $lx $band_ly [expr {$lx + $stage_width - $half}] $lane_uy]] \
        [list [string map [list STAGE $stage] {u_rot_?.sample_delay\\\[STAGE\\\]*}]]
}

# The table's box stands in the middle between the tables, with strips free for the engine's logic
# at the tables' pins: 150 um under the run tables, 80 um over the lane and 186 um columns at each
# end. A second box of the same region reaches up under the AHB gap, so that the register block can
# stand beside the FIFOs it serves without a channel between it and the table it writes.
set table_ly [expr {$lane_uy + $channel + 80.0}]
set table_uy [expr {$band_uy - 150.0}]
set table_width 1060.0
set table_box [list [expr {$table_mid - $table_width / 2}] $table_ly [expr {$table_mid + $table_width / 2}] $table_uy]
set regs_box [list [expr {$ahb_lx + $half}] $table_uy [expr {$ahb_ux - $half}] $band_uy]

# converter and rotators between the tables' east edge and the gearbox, 400 um about the middle
set east_ly [expr {$band_mid - 200.0}]
set east_uy [expr {$band_mid + 200.0}]

# The clock cells stand in the rows of the south gap, under clk_core's pin. Left free, they went
# east after the east_clk port, and the repairs of timing-driven placement put buffers between the
# divider and the clk_half mux, which then stayed behind when the divider was moved to the root.
lassign [macro_box u_curv_b] gap_ux
set clock_region [list [expr {$gap_lx + 20}] $core_ly [expr {$gap_ux - 20}] $south_uy]

# A unit without a box still takes its logic by the nets, but is placed freely. The reset
# synchronizer goes with the gearbox, since its second stage is a crossing register like the
# gearbox's (Clocks, section Crossing branch); placed alone it had a leaf of its own that arrived
# 0.6 ns ahead of the east registers.
set unit_regions [list \
    clock [list $clock_region] {u_clk_mux_core.* u_clk_mux_half.* u_clk_div.*} \
    west [list [list $core_lx [expr {$band_mid - 200}] $west_ux [expr {$band_mid + 200}]]] \
        {u_rot_?.data_e0* u_rot_?.valid_stage* u_sched.valid_e0* u_sched.line_start_e0*} \
    {*}$delay_regions \
    seq_table [list $table_box $regs_box] {u_seq_table.* u_sched.* u_regs.*} \
    engine {} {u_engine.*} \
    sincos [list [list [expr {$table_ux + $half}] $east_ly [expr {$sincos_ux - $half}] $east_uy]] {u_sincos.*} \
    rotators [list [list [expr {$sincos_ux + $half}] $east_ly [expr {$gearbox_lx - $half}] $east_uy]] {u_rot_h.* u_rot_v.*} \
    gearbox [list [list [expr {$gearbox_lx + $half}] [expr {$band_mid - 360}] $core_ux [expr {$band_mid + 360}]]] {u_gearbox.* u_core_rst_sync.*} \
    ahb [list [list [expr {$ahb_lx + 20}] [expr {$band_uy + $channel}] [expr {$ahb_ux - 20}] $core_uy]] {u_ahb.* u_cmd_fifo.* u_rsp_fifo.*}]

# Only registers and clock gates keep their unit's name after synthesis. Every other cell joins the
# unit whose named cells it reaches over the fewest nets, so that the logic goes into its unit's
# box too; the placer keeps a region's box for its own cells, and cells of no region must fit
# outside every box. Wide nets (resets, enables, clocks) are not followed, and the memory
# wrappers' registers join no unit.
set owner {}
set queue {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    foreach {name box patterns} $unit_regions {
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                dict set owner $inst_name $name
                # the stages and the clock cells hold no logic of their own
                if {![string match delay_* $name] && $name ne "clock"} { lappend queue $inst }
                break
            }
        }
        if {[dict exists $owner $inst_name]} break
    }
}
set traced_fanout 24
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set name [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $traced_fanout} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {[dict exists $owner $other_name] || [string match u_* $other_name]} continue
                set master [$other_inst getMaster]
                if {[$master isBlock] || [$master getType] ne "CORE"} continue
                dict set owner $other_name $name
                lappend next $other_inst
            }
        }
    }
    set queue $next
}

set counts {}
set areas {}
dict for {inst_name name} $owner {
    set master [[$block findInst $inst_name] getMaster]
    dict incr counts $name
    if {![dict exists $areas $name]} { dict set areas $name 0.0 }
    dict set areas $name [expr {[dict get $areas $name] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach {name boxes patterns} $unit_regions {
    if {![dict exists $counts $name]} { error "unit region $name: no cells match $patterns" }
    set area [dict get $areas $name]
    if {![llength $boxes]} {
        puts [format "unit %-19s %31s  %5d cells %8.0f um2" $name "no box" [dict get $counts $name] $area]
        continue
    }
    set region [odb::dbRegion_create $block $name]
    set box_area 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
        set box_area [expr {$box_area + ($ux - $lx) * ($uy - $ly)}]
        puts [format "unit region %-12s %7.1f %7.1f %7.1f %7.1f" $name $lx $ly $ux $uy]
    }
    set group [odb::dbGroup_create $region $name]
    dict for {inst_name owner_name} $owner {
        if {$owner_name eq $name} { $group addInst [$block findInst $inst_name] }
    }
    puts [format "unit region %-12s %5d cells %8.0f um2 %5.1f%%" $name [dict get $counts $name] $area [expr {100.0 * $area / $box_area}]]
}

# every box holds its cells under the target density, which keeps neighbours close rather than
# spreading them over the box
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# The regions end with global placement. The repairs after it add buffers that join no group, and
# legalizing those around the boxes would move them far from their nets.
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# the divider, its buffer and the clk_half root mux go beside the clk_core root mux, so that the
# divider's clock is the root net itself and clk_half's tree starts on a shortest way to its sinks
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
