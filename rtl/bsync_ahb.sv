module bsync_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_reset_seen,
  output logic        cmd_push,
  output logic [46:0] cmd_data,
  output logic        rsp_pop,
  input  logic        rsp_empty,
  input  logic [32:0] rsp_data,
  output logic        bus_reset
);

  // copy of hresetn for the core's synchronizers: it asserts with hresetn and
  // releases on the next hclk edge, so the crossing starts at a register and
  // not at the port, whose input delay would use up the crossing's bound
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_reset <= 1'b1;
    end else begin
      bus_reset <= 1'b0;
    end
  end

  logic        sending;
  logic        waiting;
  logic        write_command;
  logic [13:0] address;

  logic        transfer;
  logic        refused;
  logic        answered;
  logic        sending_next;
  logic        waiting_next;
  logic        hreadyout_next;
  logic        hresp_next;

  // address phase
  assign transfer = hsel && hready && htrans[1];
  assign refused = hsize != 3'd2 || haddr[1:0] != 2'b00 || core_reset_seen;

  // data phase: push once, then wait for the response
  assign cmd_push = sending;
  assign cmd_data = {write_command, address, hwdata};
  assign rsp_pop = waiting && !rsp_empty && !core_reset_seen;
  assign answered = rsp_pop && !rsp_data[32];

  always_comb begin
    sending_next = 1'b0;
    waiting_next = 1'b0;
    hreadyout_next = 1'b1;
    hresp_next = 1'b0;
    if (sending || waiting) begin
      if (core_reset_seen || (rsp_pop && rsp_data[32])) begin
        hreadyout_next = 1'b0;
        hresp_next = 1'b1;
      end else if (!answered) begin
        waiting_next = 1'b1;
        hreadyout_next = 1'b0;
      end
    end else if (!hreadyout) begin
      hresp_next = 1'b1;
    end else if (transfer && refused) begin
      hreadyout_next = 1'b0;
      hresp_next = 1'b1;
    end else if (transfer) begin
      sending_next = 1'b1;
      hreadyout_next = 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      sending <= 1'b0;
      waiting <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      sending <= sending_next;
      waiting <= waiting_next;
      hreadyout <= hreadyout_next;
      hresp <= hresp_next;
      hrdata <= answered && !write_command ? rsp_data[31:0] : 32'd0;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      write_command <= hwrite;
      address <= haddr[15:2];
    end
  end

endmodule
