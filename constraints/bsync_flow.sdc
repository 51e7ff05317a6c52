source constraints/bsync_common.sdc

# scan_clk
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.50 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test_mode selects scan_clk or the functional clock at each root mux, so the two never meet on a path
set_clock_groups -logically_exclusive -group {scan_clk} -group {clk_core clk_half east_clk hclk}

source constraints/bsync_scan_ports.sdc

# scan inputs
# the functional rounds of repair leave the scan inputs to the shift rounds, which time them
# against scan_clk's own tree
set_false_path -hold -to [get_pins */SCD]
