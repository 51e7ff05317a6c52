Trial clock tree on the placed netlist
======================================

A scratch run built the stock clock trees on the placed depth-64 trial (clock buffers
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, skew bound 0.3 ns), to see how far the plain tree
lies from the clock targets before the clock-tree pass is designed. It is not part of the flow.

=========  ======  ===========  =================  ======  ==========
Tree       Sinks   Buffers      Latency at ss      Skew    Target
=========  ======  ===========  =================  ======  ==========
clk_core   10,078  2,461        4.58 to 4.81 ns    0.23    3.5 ns
hclk       274     16           1.72 to 1.83 ns    0.11    3.5 ns
=========  ======  ===========  =================  ======  ==========

The clk_core tree has 15 levels and fans out about six ways a buffer, and the clock gates take
their clock 3.45 ns before the last register, so the tree misses its insertion target by more
than a nanosecond before routing. Setup at ss fell from +0.51 to -0.86 ns on clk_core, and the
east outputs kept their hold miss of 0.86 ns at ff.

The clock-tree pass therefore needs a planned clk_core trunk from the south gap with wide
clusters at the leaves, the divider's early tap near the east registers, and the delayed
scan_clk branches of shift mode, rather than the stock tree.
