set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
source flow/one_corner.tcl
read_db $::env(PATHS_DB)
extract_parasitics -ext_model_file $rc_rule_file($corner)
write_spef /tmp/closure_paths_[pid].spef
read_spef /tmp/closure_paths_[pid].spef
file delete /tmp/closure_paths_[pid].spef
set ::clock_tree_built 1
read_sdc constraints/bsync_$mode.sdc
set_propagated_clock [all_clocks]

set out [open $::env(PATHS_OUT) w]
puts $out "paths $mode $corner"

proc clock_arrival {pin} {
    set clock_pin [get_pins -quiet [file dirname [get_full_name $pin]]/CLK]
    if {[llength $clock_pin] == 0} { set clock_pin [get_pins -quiet [file dirname [get_full_name $pin]]/clk0] }
    if {[llength $clock_pin] == 0} { return - }
    format %.3f [get_property $clock_pin arrival_max_rise]
}

# worst path of a group: slack, start and end, with the clock arrivals at both registers
proc worst {out name delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        puts $out "$name none"
        return
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out [format "%s %.3f %s %s %s %s" $name [get_property $path slack] \
        [get_full_name $start] [get_full_name $end] [clock_arrival $start] [clock_arrival $end]]
}

set memories [get_cells -quiet {*u_macro}]
set macro_clocks [get_pins {*u_macro/clk0}]

if {$mode eq "func"} {
    # the synchronous crossing, both ways
    worst $out crossing_core_to_half min -from [get_clocks clk_core] -to [get_clocks clk_half]
    worst $out crossing_half_to_core min -from [get_clocks clk_half] -to [get_clocks clk_core]
    worst $out crossing_gearbox_data min -from [get_clocks clk_core] -to [get_pins {u_gearbox.east_*/D}]
    worst $out crossing_core_to_half_setup max -from [get_clocks clk_core] -to [get_clocks clk_half]
    worst $out crossing_half_to_core_setup max -from [get_clocks clk_half] -to [get_clocks clk_core]

    # memories: inputs at hold, read data at setup
    worst $out macro_inputs_hold min -to $memories
    worst $out macro_inputs_setup max -to $memories
    worst $out macro_read_setup max -from $macro_clocks

    # line-start notice: the scheduler's decision, the pin registers, the read data, the first
    # phase and the slope
    worst $out notice_scheduler max -to [get_cells {u_sched.*}]
    worst $out notice_pin_registers max -to [get_cells {u_engine.run_pin_address* u_engine.source_pin_address* u_engine.chip_select_n*}]
    worst $out notice_read_data max -to [get_cells {u_engine.phase_read* u_engine.rate_read* u_engine.curvature_read* u_engine.table_read_data*}]
    worst $out notice_phase max -to [get_cells {u_engine.node_phase* u_engine.start_node*}]
    worst $out notice_slope max -to [get_cells {u_engine.slope*}]
} else {
    # scan chains across trees: each lockup latch, into it and out of it
    foreach latch [get_cells scan_lockup_*] {
        set name [get_full_name $latch]
        worst $out lockup_in_$name min -to $latch
        worst $out lockup_out_$name min -from $latch
    }
}
puts $out "end"
close $out
