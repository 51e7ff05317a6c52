# the func constraints with the SRAM clock pins' setup uncertainty at clk_core's 0.36 ns, below
# clk_half's and hclk's, which a pin's uncertainty cannot tell apart: the memory uncertainty
# listing must refuse the value for each of the two
source constraints/bsync_func.sdc
set memory_setup_uncertainty $clk_core_setup_uncertainty
source constraints/bsync_memories.sdc
