set corner $::env(JUDGE_CORNER)
set mode $::env(JUDGE_MODE)
source flow/one_corner.tcl
read_db $::env(JUDGE_DB)
source flow/clock_procs.tcl
source flow/clock_figures.tcl

# extracted where the design is routed, else estimated from the placement
set_routing_layers -signal met1-met4 -clock met3-met4
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $rc_rule_file($corner)
    write_spef /tmp/clock_judge_[pid].spef
    read_spef /tmp/clock_judge_[pid].spef
    file delete /tmp/clock_judge_[pid].spef
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/bsync_$mode.sdc
set_propagated_clock [all_clocks]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
report_clock_figures $::env(JUDGE_OUT) "[file tail $::env(JUDGE_DB)] $mode $corner [expr {$routed ? {extracted} : {placed}}]" $mode
