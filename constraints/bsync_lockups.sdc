# scan lockup latches
# a lockup latch hands a chain from one clock tree to the next; outside shift scan_en closes every
# scan input, so the latch's paths into the functional clocks carry nothing and keep only the
# one-period bound of a crossing, with hold left to shift mode; the equivalence proof with
# scan_en at 0 covers the latches
set lockups [get_cells scan_lockup_*]
set_max_delay -ignore_clock_latency $clk_core_period -from $lockups -to [get_clocks {clk_core clk_half hclk}]
set_false_path -hold -from $lockups -to [get_clocks {clk_core clk_half hclk}]
