module bsync_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  // The macro draws its clock energy at every edge of each clock pin whether it is selected or
  // not, so port 0 sees an edge only in a cycle with csb low and in the cycle after it, and the
  // unused port 1 none. The edge after an access loads csb0 high, because the macro's word line,
  // sense and write enables stay on while clk0 rests low after an access.
  logic selected_last;
  logic clk0;
  logic clk1;

  always_ff @(posedge clk) begin
    selected_last <= !csb;
  end

  bsync_icg u_clk0_icg (
    .clk     (clk),
    .enable  (!csb || selected_last),
    .scan_en (scan_en),
    .gclk    (clk0)
  );

  sky130_fd_sc_hd__conb_1 u_clk1_tie (
    .HI (),
    .LO (clk1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk1),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

`ifndef SYNTHESIS
  // one clk0 edge in each cycle with an access or just after one and none elsewhere, outside scan
  // shift, from the second falling edge on
  int unsigned edges = 0;
  int unsigned edges_checked = 0;
  logic access_last = 1'b0;
  logic edge_due = 1'b0;
  logic shift_last = 1'b0;
  int unsigned falls = 0;

  always @(posedge clk0) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (falls >= 2 && !scan_en && !shift_last && edges - edges_checked != 32'(edge_due)) begin
      $error("%m: %0d clk0 edges where %0d were due", edges - edges_checked, edge_due);
    end
    edges_checked <= edges;
    edge_due <= !csb || access_last;
    access_last <= !csb;
    shift_last <= scan_en;
    falls <= falls + 1;
  end
`endif

endmodule
