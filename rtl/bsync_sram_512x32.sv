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
  // not, so port 0 sees an edge only in a cycle with csb low and the unused port 1 none.
  logic clk0;
  logic clk1;

  bsync_icg u_clk0_icg (
    .clk     (clk),
    .enable  (!csb),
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
  // edge at clk0 only in a selected cycle, outside scan shift, from the first falling edge on
  logic selected;
  logic armed = 1'b0;

  always @(negedge clk) begin
    selected <= !csb;
    armed <= 1'b1;
  end

  always @(posedge clk0) begin
    if (armed && !scan_en && !selected) begin
      $error("%m: clk0 edge with csb high");
    end
  end
`endif

endmodule
