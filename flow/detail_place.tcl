source flow/setup.tcl
read_db build/bsync/3_2_scan_stitch.odb
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc

set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# slew, load and fanout; the fanout bound gives scan_en and the other wide nets a buffer tree
set_max_fanout 24 [current_design]
repair_design
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

set_placement_padding -masters $npc_edge_masters -left 1 -right 1
detailed_placement

# setup repair on placed wires; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing build/bsync/3_3_place

save_stage 3_3_place
