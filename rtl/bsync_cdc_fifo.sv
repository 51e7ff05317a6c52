module bsync_cdc_fifo #(
  parameter int WIDTH = 47
) (
  input  logic             write_clk,
  input  logic             write_arst_n,
  input  logic             write_srst,
  input  logic             write_peer_rst,
  input  logic             write_peer_arst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             write_peer_reset_seen,

  input  logic             read_clk,
  input  logic             read_arst_n,
  input  logic             read_srst,
  input  logic             read_peer_rst,
  input  logic             read_peer_arst_n,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] read_data,
  output logic             read_peer_reset_seen
);

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [2:0]       write_pointer_gray;
  logic [2:0]       read_pointer_gray;
  logic [WIDTH-1:0] storage [4];

  // write side
  logic [2:0] read_pointer_stage2;
  logic [2:0] read_pointer_stage3;
  logic [2:0] read_pointer_stage4;
  logic [2:0] write_pointer_binary;
  logic       write_clear;
  logic       write_enable;

  // The peer's reset is seen through a two-flop synchronizer of the peer's running level, whose
  // stages the peer's raw reset clears asynchronously (write_peer_arst_n, tied high where the
  // peer's reset is seen through the synchronizer alone). The assertion is then seen at once,
  // also while the peer's clock stands still; the release passes both stages.
  logic write_peer_running;

  bsync_sync2 u_sync_write_peer_reset (
    .clk    (write_clk),
    .arst_n (write_peer_arst_n),
    .srst   (1'b0),
    .d      (!write_peer_rst),
    .q      (write_peer_running)
  );

  assign write_peer_reset_seen = !write_peer_running;

  // a pointer takes two stages more than the peer reset, so a reset is
  // always seen before the pointer step that it caused
  bsync_sync2 #(
    .WIDTH (3)
  ) u_sync_read_pointer (
    .clk    (write_clk),
    .arst_n (write_arst_n),
    .srst   (write_srst),
    .d      (read_pointer_gray),
    .q      (read_pointer_stage2)
  );

  always_ff @(posedge write_clk or negedge write_arst_n) begin
    if (!write_arst_n) begin
      read_pointer_stage3 <= '0;
      read_pointer_stage4 <= '0;
    end else if (write_srst) begin
      read_pointer_stage3 <= '0;
      read_pointer_stage4 <= '0;
    end else begin
      read_pointer_stage3 <= read_pointer_stage2;
      read_pointer_stage4 <= read_pointer_stage3;
    end
  end

  // pushes are dropped, not held, while the peer is in reset, so that no
  // word from before a peer reset is delivered after it. the slot under the
  // pointer may still be read by the peer, so a clear never writes it.
  assign write_clear = write_srst || write_peer_reset_seen;
  assign full = !write_peer_reset_seen
              && write_pointer_gray == {~read_pointer_stage4[2:1], read_pointer_stage4[0]};
  assign write_enable = push && !full && !write_clear;
  assign write_pointer_binary = to_binary(write_pointer_gray);

  always_ff @(posedge write_clk or negedge write_arst_n) begin
    if (!write_arst_n) begin
      write_pointer_gray <= '0;
    end else if (write_clear) begin
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer_gray <= to_gray(write_pointer_binary + 3'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_pointer_binary[1:0]] <= write_data;
    end
  end

  // read side
  logic [2:0] write_pointer_stage2;
  logic [2:0] write_pointer_stage3;
  logic [2:0] write_pointer_stage4;
  logic [2:0] read_pointer_binary;

  // the peer's reset as on the write side (read_peer_arst_n)
  logic read_peer_running;

  bsync_sync2 u_sync_read_peer_reset (
    .clk    (read_clk),
    .arst_n (read_peer_arst_n),
    .srst   (1'b0),
    .d      (!read_peer_rst),
    .q      (read_peer_running)
  );

  assign read_peer_reset_seen = !read_peer_running;

  bsync_sync2 #(
    .WIDTH (3)
  ) u_sync_write_pointer (
    .clk    (read_clk),
    .arst_n (read_arst_n),
    .srst   (read_srst),
    .d      (write_pointer_gray),
    .q      (write_pointer_stage2)
  );

  always_ff @(posedge read_clk or negedge read_arst_n) begin
    if (!read_arst_n) begin
      write_pointer_stage3 <= '0;
      write_pointer_stage4 <= '0;
    end else if (read_srst) begin
      write_pointer_stage3 <= '0;
      write_pointer_stage4 <= '0;
    end else begin
      write_pointer_stage3 <= write_pointer_stage2;
      write_pointer_stage4 <= write_pointer_stage3;
    end
  end

  assign empty = read_peer_reset_seen || read_pointer_gray == write_pointer_stage4;
  assign read_pointer_binary = to_binary(read_pointer_gray);
  assign read_data = storage[read_pointer_binary[1:0]];

  always_ff @(posedge read_clk or negedge read_arst_n) begin
    if (!read_arst_n) begin
      read_pointer_gray <= '0;
    end else if (read_srst || read_peer_reset_seen) begin
      read_pointer_gray <= '0;
    end else if (pop && !empty) begin
      read_pointer_gray <= to_gray(read_pointer_binary + 3'd1);
    end
  end

endmodule
