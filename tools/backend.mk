# command lines and options of the back-end stages that only the layout tool takes

# clock trees: the slew aim eased a fifth but 0.2 ns at the sinks at ss, which keeps them near
# 0.12 ns at the typical corner, a skew bound of 0.25 ns with the routing reserve in it, and no
# tree held back to wait for another, so that clk_half and hclk keep their own short trees
CTS_TOOL_OPTIONS = -load_ratio 1.2 -max_sink_slew 0.2 -max_skew 0.25 -no_tree_balance

# one layout stage with its own environment: LAYOUT_WITH "VAR=value ..." LOG SCRIPT
LAYOUT_WITH = env $(1) $(LAYOUT) $(2) $(3) > /dev/null

# GDS: klayout in batch mode on a Python script with named values
STREAM = klayout -zz -r
