module bsync (clk_core, core_rst_n);
 input clk_core;
 input core_rst_n;

 sky130_fd_sc_hd__inv_2 u_inv (.A(core_rst_n),
    .Y(core_reset));
 sky130_fd_sc_hd__dfxtp_1 \u_regs.restart$_SDFF_PP0_  (.CLK(clk_core),
    .D(core_reset),
    .Q(\u_regs.restart ));
endmodule
