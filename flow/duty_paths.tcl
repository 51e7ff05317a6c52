set corner ss_100C_1v60
source flow/one_corner.tcl
read_db $::env(DUTY_DB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {!$routed} { error "duty paths: [file normalize $::env(DUTY_DB)] is not routed" }

set_routing_layers -signal met1-met4 -clock met3-met4
extract_parasitics -ext_model_file $rc_rule_file($corner)
write_spef /tmp/duty_paths_[pid].spef
read_spef /tmp/duty_paths_[pid].spef
file delete /tmp/duty_paths_[pid].spef

# the project's constraints, or another SDC such as the hand-off's
set constraints [expr {[info exists ::env(DUTY_SDC)] ? $::env(DUTY_SDC) : "constraints/bsync_func.sdc"}]
if {![file exists $constraints]} { error "duty paths: no constraints at $constraints" }
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set out [open $::env(DUTY_OUT) w]
puts $out "duty_paths $corner $constraints"
puts $out "layout [file normalize $::env(DUTY_DB)]"
# The figures that the listing is held to come from the constraints' own variables. A written
# SDC such as the hand-off's has none, and is held to those of the constraints' listing.
if {[info exists ::clk_core_setup_uncertainty] && [info exists ::duty_cycle_loss]} {
    puts $out [format "stated setup uncertainty %.4f duty-cycle loss %.4f" $::clk_core_setup_uncertainty $::duty_cycle_loss]
}
close $out

# read path out of the macros
set memories [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "name == clk0"]
sta::redirect_file_append_begin $::env(DUTY_OUT)
puts "fall to rise: read paths out of the macros at ss"
report_checks -path_delay max -from $memories -format full_clock_expanded -digits 3

# rising edges of clk_core
puts "rise to rise: clk_core at ss"
report_checks -path_delay max -rise_from [get_clocks clk_core] -rise_to [get_clocks clk_core] -format full_clock_expanded -digits 3

# rising to falling edge
set rise_fall [find_timing_paths -path_delay max -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]]
if {[llength $rise_fall] == 0} {
    puts "rise to fall: clk_core at ss, no path"
} else {
    puts "rise to fall: clk_core at ss"
    report_checks -path_delay max -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core] -format full_clock_expanded -digits 3
}
puts "end"
sta::redirect_file_end
