module bsync_peer_reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  // Stand-in for the design's synchronizer of a peer's reset: the bench's synchronizer, which
  // takes a changing bit a cycle late at random and can be slowed by +reset_lag, with clear_n
  // on both its stages. The clear therefore shows at once, where the design's second stage takes
  // it at the next clk edge.
  bsync_sync2 u_sync (
    .clk    (clk),
    .arst_n (clear_n),
    .srst   (1'b0),
    .d      (d),
    .q      (q)
  );

endmodule
