module bsync_peer_reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // Only the first stage clears asynchronously. The clear then reaches the logic behind q through
  // the second stage on a clk edge, as any synchronized level does, and never between edges.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
