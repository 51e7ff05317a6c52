source flow/setup.tcl
read_db $::build/5_4_power.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
source flow/clock_procs.tcl
source flow/power_procs.tcl
set corner_names {ss_100C_1v60 ss ff_n40C_1v95 ff tt_025C_1v80 tt}

# slew, load and shift hold after the func round
# The func round downsizes drivers and routes again with antenna diodes and loads, so a weak
# driver can end on a long net whose new loads take it over a slew or load limit. It also takes
# back hold cells and resizes on paths that shift times too, judging shift hold only by the
# survey made before it. Such pins are mended here, on the shift constraints, which carry the same
# limits: slew and load by a repair of the design's rules, hold by a cell at each end under the
# margin, and the changes routed. The rechecks then judge func and shift again.
extract_corners 5_4_power_mend
read_constraints shift
report_check_types -max_slew -max_capacitance -violators
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set worst {}
foreach corner [dict keys $corner_names] { lappend worst [worst_slack min $corner] }
set worst [tcl::mathfunc::min {*}$worst]
puts [format "mend: %d pins over a slew or load limit, shift hold %.3f ns, margin %.3f" $over $worst $hold_margin]

# A repaired net can still end over its limit once the changes are routed and extracted, so the
# mend runs again on those, up to three passes.
set added {}
for {set pass 1} {($over || $worst < $hold_margin) && $pass <= 3} {incr pass} {
    set sizes [all_sizes]
    global_route -start_incremental
    if {$over} { repair_design }
    set before_hold {}
    foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
    if {$worst < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 8
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before_hold [$inst getName]]} { lappend added [$inst getName] }
    }
    route_changes $sizes 5_4_power
    extract_corners 5_4_power_mend
    read_constraints shift
    report_check_types -max_slew -max_capacitance -violators
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "mend: $over pins over a slew or load limit with the changes of pass $pass"
    set worst {}
    foreach corner [dict keys $corner_names] {
        lappend worst [worst_slack min $corner]
        puts [format "mend: shift hold %.3f ns at %s with the changes" [worst_slack min $corner] $corner]
    }
    set worst [tcl::mathfunc::min {*}$worst]
}
puts "mend: [llength $added] hold cells"

set hold_list [open $::build/5_4_power.hold_cells.txt a]
foreach name $added { puts $hold_list $name }
close $hold_list

save_stage 5_4_power
