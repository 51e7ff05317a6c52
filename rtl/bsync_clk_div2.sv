module bsync_clk_div2 (
  input  logic clk,
  input  logic core_reset,
  output logic clk_out
);

  logic reset_delay;
  logic stop;
  logic divided;

  // stop two cycles late, so the east registers clear on a clk_half edge first
  always_ff @(posedge clk) begin
    reset_delay <= core_reset;
    stop <= reset_delay;
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  sky130_fd_sc_hd__clkbuf_2 u_buf (
    .A (divided),
    .X (clk_out)
  );

endmodule
