source flow/setup.tcl
read_db $::env(RUN_DB)

# each corner extracted where the design is routed, else estimated from the placement
set_routing_layers -signal met1-met4 -clock met3-met4
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {$routed} {
    foreach corner $corners {
        extract_parasitics -ext_model_file $rc_rule_file($corner)
        write_spef /tmp/run_judge_[pid].spef
        read_spef -corner $corner /tmp/run_judge_[pid].spef
    }
    file delete /tmp/run_judge_[pid].spef
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc
set_propagated_clock [all_clocks]

source flow/clock_procs.tcl
source flow/clock_figures.tcl
source flow/run_figures.tcl
set start [clock milliseconds]
report_run_figures $::env(RUN_PREFIX) "[file tail $::env(RUN_DB)], [expr {$routed ? {extracted} : {placed wires}}]" \
    $::env(RUN_HOLD_CELLS)
puts [format "run figures: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
