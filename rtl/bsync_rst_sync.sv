module bsync_rst_sync (
  input  logic clk,
  input  logic raw_n,
  input  logic test_mode,
  output logic reset
);

  logic synced;

  // no clear on either stage: assertion and release both follow clk
  bsync_sync2 u_sync (
    .clk    (clk),
    .arst_n (1'b1),
    .srst   (1'b0),
    .d      (~raw_n),
    .q      (synced)
  );

  // scan bypass
  assign reset = test_mode ? ~raw_n : synced;

endmodule
