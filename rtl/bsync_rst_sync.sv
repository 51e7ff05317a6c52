module bsync_rst_sync (
  input  logic clk,
  input  logic raw_n,
  input  logic test_mode,
  output logic reset
);

  logic synced;
  logic raw;

  assign raw = ~raw_n;

  // no clear on either stage: assertion and release both follow clk
  bsync_sync2 u_sync (
    .clk    (clk),
    .arst_n (1'b1),
    .srst   (1'b0),
    .d      (raw),
    .q      (synced)
  );

  // scan bypass, a kit mux so that the bypass stays one cell that case
  // analysis on test_mode can follow
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (synced),
    .A1 (raw),
    .S  (test_mode),
    .X  (reset)
  );

endmodule
