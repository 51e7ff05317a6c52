set corner $::env(RECHECK_CORNER)
set mode $::env(RECHECK_MODE)
source flow/one_corner.tcl
source flow/power_procs.tcl
read_db $::env(RECHECK_DB)
set_routing_layers -signal met1-met4 -clock met3-met4

# only a routed layout is judged, on its own extraction at this corner
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {!$routed} { error "recheck: [file tail $::env(RECHECK_DB)] is not routed" }
extract_parasitics -ext_model_file $rc_rule_file($corner)
write_spef /tmp/power_check_[pid].spef
read_spef /tmp/power_check_[pid].spef
file delete /tmp/power_check_[pid].spef
set ::clock_tree_built 1
read_sdc constraints/bsync_$mode.sdc
if {$mode eq "func"} { read_outline_margin }
if {[info exists ::env(RECHECK_SDC)]} { read_sdc $::env(RECHECK_SDC) }
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

proc worst_of {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "recheck: no $delay paths in $::mode at $::corner" }
    set worst 1e9
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    return $worst
}

set failed 0
set worst [worst_of max]
puts [format "recheck %s %s setup worst %.3f ns, margin %.3f" $mode $corner $worst $setup_margin]
if {$worst < $setup_margin} { set failed 1 }
set worst [worst_of min]
puts [format "recheck %s %s hold worst %.3f ns, margin %.3f" $mode $corner $worst $hold_margin]
if {$worst < $hold_margin} { set failed 1 }

# setup at ss once more with the macros at the power stage's derate
if {$corner eq "ss_100C_1v60"} {
    memory_derate $memory_late_derate
    set worst [worst_of max]
    puts [format "recheck %s %s setup, macros at %.2f, worst %.3f ns, margin %.3f" \
        $mode $corner $memory_late_derate $worst $memory_setup_margin]
    if {$worst < $memory_setup_margin} { set failed 1 }
}
if {$failed} { error "recheck: negative slack in $mode at $corner once the margins are taken off" }

# slew and load limits, the SRAM inputs' 0.20 ns among them
report_check_types -max_slew -max_capacitance -violators
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "recheck $mode $corner pins over a slew or load limit $over"
if {$over} { error "recheck: $over pins over a slew or load limit in $mode at $corner" }
