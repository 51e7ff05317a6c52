source flow/setup.tcl
read_db build/bsync/5_4_power.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
source flow/clock_procs.tcl
source flow/power_procs.tcl
set corner_names {ss_100C_1v60 ss ff_n40C_1v95 ff tt_025C_1v80 tt}

# shift hold after the func round
# The func round resizes cells, takes back hold cells and routes again on paths that shift times
# too, and it judges shift hold only by the survey made before it. Where that left a shift path
# under the hold margin, a hold cell goes at the end that misses it and is routed. The cells go at
# scan inputs and the like, so func setup, which the rechecks judge next, keeps what it had.
extract_corners 5_4_power_shift_hold
read_constraints shift
set worst {}
foreach corner [dict keys $corner_names] { lappend worst [worst_slack min $corner] }
set worst [tcl::mathfunc::min {*}$worst]
puts [format "shift hold: worst %.3f ns after the func round, margin %.3f" $worst $hold_margin]

set added {}
if {$worst < $hold_margin} {
    set sizes [all_sizes]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 8
    foreach inst [$block getInsts] {
        if {![dict exists $sizes [$inst getName]]} { lappend added [$inst getName] }
    }
    route_changes $sizes 5_4_power
    extract_corners 5_4_power_shift_hold
    read_constraints shift
    foreach corner [dict keys $corner_names] {
        puts [format "shift hold: worst %.3f ns at %s with the new cells" [worst_slack min $corner] $corner]
    }
}
puts "shift hold: [llength $added] hold cells"

set hold_list [open build/bsync/5_4_power.hold_cells.txt a]
foreach name $added { puts $hold_list $name }
close $hold_list

save_stage 5_4_power
