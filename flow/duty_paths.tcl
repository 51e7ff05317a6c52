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
set ::clock_tree_built 1
read_sdc constraints/bsync_func.sdc
set_propagated_clock [all_clocks]

# worst read path out of the macros, from the falling edge of clk0, then the worst path between
# rising edges of clk_core, each listed with its clock uncertainty
set memories [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "name == clk0"]
sta::redirect_file_begin $::env(DUTY_OUT)
puts "fall to rise: read paths out of the macros at ss"
report_checks -path_delay max -from $memories -format full_clock_expanded -digits 3
puts "rise to rise: clk_core at ss"
report_checks -path_delay max -rise_from [get_clocks clk_core] -rise_to [get_clocks clk_core] -format full_clock_expanded -digits 3
sta::redirect_file_end

set file [open $::env(DUTY_OUT)]
set listing [read $file]
close $file
if {[regexp -all {clock uncertainty} $listing] + [regexp -all {inter-clock uncertainty} $listing] < 2} {
    error "duty paths: the listing of $::env(DUTY_OUT) shows no uncertainty on one of its paths"
}
