source constraints/bsync_common.sdc

# memories
# The sign-off's modes give the SRAMs' clock pins the largest setup uncertainty of the mode's
# clocks, since a pin's uncertainty names no clock (constraints/bsync_memories.sdc). Only clk_core
# reaches them in func, and scan_clk in shift, whose paths into the macros keep over 40 ns at its
# 50 ns period, so the flow times the pins with clk_core's 0.36 ns. The larger figures of the
# modes are judged on the layout by the SRAM path report and the sign-off.
set memory_setup_uncertainty $clk_core_setup_uncertainty
source constraints/bsync_memories.sdc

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
