# the limits of bsync for the compact outline derivative; its outline goal stands in its configuration
kind = "block"
kit = "sky130hd"
# ceiling on synthesis: twice the planned 32,600 synthesized cells at SEQ_DEPTH 64
cells = 65200

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
# no max-delay bound on a crossing between hclk and clk_core exceeds one clk_core period;
# the Gray pointer bits are bounded tighter, at half of it, by the constraints
max_delay_ns = 12.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_half", "east_clk"]
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.72]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [1.0, 4.8]

[[timing.port]]
name = ["east_*"]
modes = ["func"]
output_ns = [-1.0, 10.8]
# the formatter captures on east_clk as it leaves the block
against = "pin"

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0
