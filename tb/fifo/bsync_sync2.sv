module bsync_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             arst_n,
  input  logic             srst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  import bsync_fifo_tb_pkg::*;

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] lag[8];
  logic [WIDTH-1:0] last_d;
  realtime changed_at[WIDTH];

  initial begin
    last_d = '0;
    foreach (changed_at[i])
      changed_at[i] = -1.0e9;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== last_d[i])
        changed_at[i] = $realtime;
    last_d = d;
  end

  // A bit that changed less than the window before the edge may be taken one cycle late, as a
  // first stage that resolved to the old value would take it.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first <= '0;
      second <= '0;
    end else if (srst) begin
      first <= '0;
      second <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== first[i] && $realtime - changed_at[i] < Random::window && Random::range(0, 1) == 1) begin
          first[i] <= first[i];
          Random::late++;
        end else begin
          first[i] <= d[i];
        end
      end
      second <= first;
    end
  end

  // a one-bit synchronizer (a peer reset) can be slowed down on purpose, to show that the bench
  // catches a reset that arrives after the pointers it cleared
  always_ff @(posedge clk) begin
    lag[0] <= second;
    for (int i = 1; i < 8; i++)
      lag[i] <= lag[i - 1];
  end

  assign q = WIDTH == 1 && Random::reset_lag > 0 ? lag[Random::reset_lag - 1] : second;

endmodule
