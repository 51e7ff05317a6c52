# scan lockup latches
# a lockup latch hands a chain from one clock tree to the next; outside shift scan_en closes every
# scan input, so the latch's paths into the functional clocks carry nothing and keep only the
# one-period bound of a crossing, with hold left to shift mode; the equivalence proof with
# scan_en at 0 covers the latches
set lockups [get_cells scan_lockup_*]
set_max_delay -ignore_clock_latency $clk_core_period -from $lockups -to [get_clocks {clk_core clk_half hclk}]
set_false_path -hold -from $lockups -to [get_clocks {clk_core clk_half hclk}]

# Paths from the functional clocks into the latches are false. Each latch drives only scan data
# pins (SCD of the next flop in its chain, or a scan_out port), which scan_en at 0 leaves unread,
# so what a latch takes outside shift reaches no register; flow/lockup_fanout.tcl proves that on
# the layout (make lockup-proof). Timed, they are half-cycle paths of the launching clock.
# scan_clk's paths into the latches stay timed in shift.
set_false_path -from [get_clocks {clk_core clk_half hclk}] -to [get_pins scan_lockup_*/D]
