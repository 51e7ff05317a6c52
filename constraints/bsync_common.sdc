# clk_core
# The period is design.json's, the one place that states the speed grade; every bound below that
# follows it is derived from clk_core_period.
source constraints/bsync_period.sdc
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set clk_core_setup_uncertainty 0.36
set_clock_uncertainty -setup $clk_core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
# duty cycle
# clk_core may reach its pin at 48 to 52% high, so either phase can be 2% of the period short. The
# SRAMs launch read data on the falling edge of clk0 and the engine captures it on the next rising
# edge, so a path between opposite edges of clk_core takes that loss as setup uncertainty on top of
# the base uncertainty; rising to rising keeps the base, and hold keeps 0.05 ns on every edge pair.
set duty_cycle_loss [expr {0.02 * $clk_core_period}]
set_clock_uncertainty -setup [expr {$clk_core_setup_uncertainty + $duty_cycle_loss}] -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]
set_clock_uncertainty -setup [expr {$clk_core_setup_uncertainty + $duty_cycle_loss}] -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]

# clk_half
# the divider's register feeds a buffer, and the clock starts on the buffer's output so that the tree builder sees a plain cell
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core -divide_by 2 [get_pins u_clk_div.u_buf/X]
set clk_half_setup_uncertainty 0.72
set_clock_uncertainty -setup $clk_half_setup_uncertainty [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

# east_clk
# clk_half forwarded at the east port, so that the formatter's data count from this pin
create_generated_clock -name east_clk -source [get_pins u_clk_div.u_buf/X] -master_clock clk_half -divide_by 1 [get_ports east_clk]
set_clock_uncertainty -setup $clk_half_setup_uncertainty [get_clocks east_clk]
set_clock_uncertainty -hold 0.05 [get_clocks east_clk]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set hclk_setup_uncertainty 0.60
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# west interface
set west_inputs [get_ports {west_valid west_line_start west_data_h[*] west_data_v[*]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 4.8 $west_inputs
set_input_delay {*}$core_outside -min 1.0 $west_inputs

# east interface
set east_outputs [get_ports {east_data[*] east_valid[*] east_tag[*]}]
set_output_delay -clock east_clk -max 10.8 $east_outputs
set_output_delay -clock east_clk -min -1.0 $east_outputs

# ahb interface
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hburst[*] hprot[*] hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set ahb_outside [at_mean_arrival hclk]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# crossings between hclk and clk_core
# Gray pointer bits: half a clk_core period from the launching register, clock latency aside, so
# that two bits of one pointer step cannot reach the far domain out of order
set pointer_launch [get_cells {u_cmd_fifo.write_pointer_gray* u_cmd_fifo.read_pointer_gray* u_rsp_fifo.write_pointer_gray* u_rsp_fifo.read_pointer_gray*}]
set pointer_capture [get_pins {u_cmd_fifo.u_sync_write_pointer.stage1*/D u_cmd_fifo.u_sync_read_pointer.stage1*/D u_rsp_fifo.u_sync_write_pointer.stage1*/D u_rsp_fifo.u_sync_read_pointer.stage1*/D}]
set_max_delay -ignore_clock_latency [expr {$clk_core_period / 2.0}] -from $pointer_launch -to $pointer_capture
# the synchronizers give hold; only the bound above matters
set_false_path -hold -from $pointer_launch -to $pointer_capture

# FIFO words: the read side takes a word a pointer step after it was written, within one clk_core period
set command_words [get_cells {u_cmd_fifo.storage*}]
set response_words [get_cells {u_rsp_fifo.storage*}]
set_max_delay -ignore_clock_latency $clk_core_period -from $command_words -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $clk_core_period -from $response_words -to [get_clocks hclk]
# a word is stable for a pointer step and two synchronizer stages before it is read
set_false_path -hold -from $command_words -to [get_clocks clk_core]
set_false_path -hold -from $response_words -to [get_clocks hclk]

# reset crossings: core_rst_n is asserted asynchronously and enters the core through its
# synchronizer, and each domain's reset enters the other through a two-flop synchronizer
set reset_capture [get_pins {u_core_rst_sync.u_sync.stage1*/D u_cmd_fifo.u_sync_write_peer_reset.stage1*/D u_cmd_fifo.u_sync_read_peer_reset.stage1*/D u_rsp_fifo.u_sync_write_peer_reset.stage1*/D u_rsp_fifo.u_sync_read_peer_reset.stage1*/D}]
set_max_delay -ignore_clock_latency $clk_core_period -to $reset_capture
# reset assertion is asynchronous to the capturing clock; the synchronizer gives hold
set_false_path -hold -to $reset_capture

# core reset into hclk
# core_rst_n also clears the first stage of the two hclk synchronizers of the core reset directly,
# so that hclk sees the core in reset without clk_core. The clear releases while the stage's data
# input still holds the reset, because core_reset falls only a clk_core period after the core's
# synchronizer takes the release. Recovery is bounded at that period, so that the release reaches
# the stage first, and an hclk edge within the recovery or removal window then leaves the stage in
# reset either way; removal is therefore not timed. The clear's assertion reaches the second stage
# as an asynchronous level, which that stage synchronizes.
set reset_clear [get_pins {u_cmd_fifo.u_sync_write_peer_reset.stage1*/RESET_B u_rsp_fifo.u_sync_read_peer_reset.stage1*/RESET_B}]
set_max_delay -ignore_clock_latency $clk_core_period -from [get_ports core_rst_n] -to $reset_clear
set_false_path -hold -from [get_ports core_rst_n] -to $reset_clear
