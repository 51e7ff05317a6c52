# shift mode: test_mode hands all three roots to scan_clk and scan_en selects the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set scan_clk_setup_uncertainty 1.50
set_clock_uncertainty -setup $scan_clk_setup_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# east_clk
# test_mode hands the clk_half root to scan_clk, so the forwarded port carries scan_clk in this
# mode as it carries clk_half in func. It is a clock here too, not data: the tester captures
# nothing on it while it shifts, and the port takes no output budget.
create_generated_clock -name east_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports east_clk]
set_clock_uncertainty -setup $scan_clk_setup_uncertainty [get_clocks east_clk]
set_clock_uncertainty -hold 0.05 [get_clocks east_clk]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memory_setup_uncertainty $scan_clk_setup_uncertainty
source constraints/bsync_memories.sdc

source /opt/signoff/sdc.tcl
source constraints/bsync_scan_ports.sdc

# other ports
# the tester holds them still while it shifts; a fifth of the period bounds them all the same
set held_inputs [get_ports {core_rst_n hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hburst[*] hprot[*] hwdata[*] west_*}]
set held_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$scan_outside -max 10.0 $held_inputs
set_input_delay {*}$scan_outside -min 0.0 $held_inputs
set_output_delay {*}$scan_outside -max 10.0 $held_outputs
set_output_delay {*}$scan_outside -min 0.0 $held_outputs

# east interface
# The formatter captures east_data, east_valid and east_tag on east_clk as it arrives at the
# block's pin, whatever the mode; in shift east_clk carries scan_clk down the same clk_half tree,
# so the outputs keep func's budgets against that pin. A budget against scan_clk's mean arrival
# would time them against a clock that the formatter never sees, and would leave their hold at
# the pin, which the chip's timing reads in this mode, unchecked.
set east_outputs [get_ports {east_data[*] east_valid[*] east_tag[*]}]
set_output_delay -clock east_clk -max 10.8 $east_outputs
set_output_delay -clock east_clk -min -1.0 $east_outputs
