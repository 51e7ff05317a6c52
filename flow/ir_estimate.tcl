# static IR drop estimate of each rail on a placed or routed layout, at tt with the workload's
# activity, fed at both ends of every met5 strap as the chip feeds the block
source flow/setup.tcl
source flow/clock_procs.tcl
source flow/run_figures.tcl
read_db $::env(IR_DB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
set_routing_layers -signal met1-met4 -clock met3-met4
if {$routed} {
    set_extraction_rules_file $rc_rule_file(tt_025C_1v80)
    extract_parasitics -ext_model_file $rc_rule_file(tt_025C_1v80)
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}
read_sdc constraints/bsync_func.sdc
if {$routed} { set_propagated_clock [all_clocks] }
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in[*]}]
lassign [run_read_activity] nets found window
puts "ir estimate: activity of $found of $nets nets over $window ns, [expr {$routed ? {extracted} : {placed}}] wires"

# feed points: both ends of every met5 strap
set out [open $::env(IR_OUT) w]
foreach {net volts} {vccd1 1.80 vssd1 0.0} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] <= [$box getDY]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            lappend points [format "%.3f, %.3f, 1.6, %.2f" [expr {[$box xMin] / 1000.0 + 1.0}] $y $volts]
            lappend points [format "%.3f, %.3f, 1.6, %.2f" [expr {[$box xMax] / 1000.0 - 1.0}] $y $volts]
        }
    }
    if {![llength $points]} { error "ir estimate: no met5 strap on $net" }
    set sources /tmp/ir_estimate_[pid]_$net.txt
    set file [open $sources w]
    puts $file [join $points \n]
    close $file
    sta::redirect_string_begin
    analyze_power_grid -net $net -corner tt_025C_1v80 -vsrc $sources
    set report [sta::redirect_string_end]
    file delete $sources
    puts $report
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $report -> drop]} {
        error "ir estimate: no worst-case IR drop in the report of $net"
    }
    set percent [expr {100 * $drop / 1.80}]
    set line [format "ir %s worst %.2f mV, %.3f%% of 1.80 V, %d feed points" $net [expr {$drop * 1000}] \
        $percent [llength $points]]
    puts $line
    puts $out $line
    # the specification's 3% per rail
    if {$percent > 3.0} { lappend over $net }
}
close $out
if {[info exists over]} { error "ir estimate: [join $over { and }] over 3% of the supply" }
