# func mode: the test controls are held low, so every root mux passes its functional clock and
# every scan flop takes its data input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk and the scan inputs are idle outside test
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/bsync_common.sdc

# memories, with the largest setup uncertainty of the mode's clocks on their clock pins
set memory_setup_uncertainty [expr {max($clk_core_setup_uncertainty, $clk_half_setup_uncertainty, $hclk_setup_uncertainty)}]
source constraints/bsync_memories.sdc

# scan inputs
# The library's hold checks on SCD have no condition on the scan enable, so they stay timed with
# scan_en held at 0, where the flops take D. They carry nothing here, which the equivalence proof
# with scan_en at 0 shows, and are repaired in shift against scan_clk.
set_false_path -hold -to [get_pins */SCD]

# scan outputs
# the chains end on functional flops, which toggle these ports in this mode; a small budget
# keeps the paths timed although nothing captures them
set_output_delay {*}$core_outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

source constraints/bsync_lockups.sdc
