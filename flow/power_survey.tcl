source flow/setup.tcl

# shift hold of each hold cell before the power stage changes anything, for the func round, which
# takes hold cells back on its own timing and must not take from shift what shift needs
read_db build/bsync/5_3_eco.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
foreach {corner short} {ss_100C_1v60 ss ff_n40C_1v95 ff tt_025C_1v80 tt} {
    extract_parasitics -ext_model_file $rc_rule_file($corner)
    write_spef /tmp/power_survey_[pid].$short.spef
    read_spef -corner $corner /tmp/power_survey_[pid].$short.spef
    file delete /tmp/power_survey_[pid].$short.spef
}
set ::clock_tree_built 1
read_sdc constraints/bsync_shift.sdc
set_propagated_clock [all_clocks]

set out [open build/bsync/5_4_power.shift_hold.txt w]
foreach name [split [read [open build/bsync/5_3_eco.hold_cells.txt]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} continue
    set output [get_pins $name/X]
    set input [get_pins $name/A]
    set slack [get_property $output slack_min]
    if {$slack eq "INF" || $slack > 1e6} {
        puts $out "$name INF 0"
        continue
    }
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    puts $out "$name $slack $delay"
}
close $out
