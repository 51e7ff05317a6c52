package bsync_tb_ahb_pkg;
  import bsync_tb_pkg::*;

  // transfers waiting for the bus, their results, and those the bench has still to judge
  class BusRequests;
    request_t queue[$];
    request_t outstanding[$];
    result_t results[int];
    int next_id = 1;

    function int submit(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size,
                        logic [1:0] trans, bit select, int other_waits);
      request_t item;
      item.id = next_id++;
      item.write = write;
      item.address = address;
      item.data = data;
      item.size = size;
      item.trans = trans;
      item.select = select;
      item.other_waits = other_waits;
      results[item.id] = '{done: 0, aborted: 0, error: 0, read_data: '0, accept_time: -1.0,
                           done_time: -1.0, waits: 0};
      queue.push_back(item);
      outstanding.push_back(item);
      return item.id;
    endfunction

    function void abort_queue();
      while (queue.size() != 0) begin
        request_t item;
        item = queue.pop_front();
        results[item.id].done = 1;
        results[item.id].aborted = 1;
      end
    endfunction

    function bit done(int id);
      return results[id].done;
    endfunction

    function result_t take(int id);
      result_t r;
      r = results[id];
      results.delete(id);
      return r;
    endfunction
  endclass

endpackage

module bsync_tb_ahb (
  input  logic        clk,
  output logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  import bsync_tb_pkg::*;
  import bsync_tb_ahb_pkg::*;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  realtime drive_delay = 2.0;
  int max_waits = 40;

  BusRequests bus = new;

  // address and data phase of the bus
  bit       address_valid = 0;
  request_t address_item;
  bit       data_valid = 0;
  request_t data_item;
  int       data_waits = 0;
  int       other_left = 0;
  bit       error_first = 0;

  // dut outputs as they stand at the coming edge
  logic sampled_ready = 1'b1;
  logic sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic sampled_reset_n = 1'b0;

  // reset
  bit      reset_active = 0;
  realtime reset_release_time = 0;
  realtime last_reset_release = -1.0e9;
  realtime last_reset_assert = -1.0e9;

  int transfers_done = 0;
  int longest_wait = 0;
  int cycles = 0;

  logic other_wait;
  assign hready = other_wait ? 1'b0 : hreadyout;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd3;
    hwdata = '0;
    other_wait = 1'b0;
  end

  // the outputs are judged against the reset only when it fell before this sample, since a
  // fall in the same time step may not have reached them yet
  always @(negedge clk) begin
    sampled_ready = hreadyout;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
    sampled_reset_n = !(reset_active && last_reset_assert < $realtime);
  end

  // requests

  task automatic wait_done(input int id);
    while (!bus.results[id].done)
      @(posedge clk);
  endtask

  // asynchronous assertion now, release on a clock edge once the time has passed
  task automatic assert_reset(input realtime length);
    hresetn = 1'b0;
    reset_active = 1;
    last_reset_assert = $realtime;
    reset_release_time = $realtime + length;
    abort_all();
  endtask

  function automatic void abort_all();
    bus.abort_queue();
    if (address_valid && address_item.id != 0) begin
      bus.results[address_item.id].done = 1;
      bus.results[address_item.id].aborted = 1;
    end
    if (data_valid && data_item.id != 0) begin
      bus.results[data_item.id].done = 1;
      bus.results[data_item.id].aborted = 1;
    end
    address_valid = 0;
    data_valid = 0;
    error_first = 0;
    other_left = 0;
    other_wait = 1'b0;
    hsel = 1'b0;
    htrans = IDLE;
  endfunction

  function automatic void drive_address(request_t item);
    hsel = item.select;
    haddr = item.address;
    htrans = item.trans;
    hwrite = item.write;
    hsize = item.size;
    hburst = item.trans == SEQ ? 3'd1 : 3'(random_range(0, 1));
    hprot = 4'(random32());
  endfunction

  function automatic void drive_idle();
    hsel = chance(50);
    htrans = IDLE;
    haddr = 16'(random32());
    hwrite = chance(50);
    hsize = 3'(random32());
  endfunction

  function automatic bit dut_transfer(request_t item);
    return item.select && item.trans[1];
  endfunction

  // bus cycle
  always @(posedge clk) begin
    logic ready;
    logic response;
    logic [31:0] read_data;
    logic bus_ready;
    bit in_transfer;
    ready = sampled_ready;
    response = sampled_resp;
    read_data = sampled_rdata;
    bus_ready = other_wait ? 1'b0 : ready;
    in_transfer = data_valid && dut_transfer(data_item);
    cycles++;

    if (!hresetn) begin
      // judged only when the reset was already low as the outputs were sampled
      if (!sampled_reset_n && (ready !== 1'b1 || response !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", ready, response));
      if (!sampled_reset_n && read_data !== '0)
        fail($sformatf("hrdata %h while hresetn is low", read_data));
      abort_all();
    end else begin
      // hrdata and response shape
      if (read_data !== '0 && !(in_transfer && !data_item.write && ready === 1'b1 && response === 1'b0))
        fail($sformatf("hrdata %h outside the last cycle of a read", read_data));
      if (error_first && !(response === 1'b1 && ready === 1'b1))
        fail($sformatf("error response cut short: hreadyout %b hresp %b", ready, response));
      if (!error_first && response === 1'b1 && ready === 1'b1)
        fail("error response without its first cycle");
      if (in_transfer || error_first) begin
        if (ready === 1'bx || response === 1'bx)
          fail("unknown hreadyout or hresp");
      end else if (!(data_valid && !data_item.select)) begin
        if (ready !== 1'b1 || response !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b without a transfer", ready, response));
      end
      error_first = response === 1'b1 && ready === 1'b0 && in_transfer;

      // data phase
      if (data_valid) begin
        if (bus_ready === 1'b1) begin
          if (in_transfer) begin
            if (data_item.id != 0) begin
              bus.results[data_item.id].done = 1;
              bus.results[data_item.id].error = response;
              bus.results[data_item.id].read_data = read_data;
              bus.results[data_item.id].done_time = $realtime;
              bus.results[data_item.id].waits = data_waits;
              if (data_waits > longest_wait)
                longest_wait = data_waits;
            end
            transfers_done++;
          end else if (data_item.id != 0) begin
            bus.results[data_item.id].done = 1;
            bus.results[data_item.id].done_time = $realtime;
          end
          data_valid = 0;
        end else if (in_transfer) begin
          data_waits++;
          if (data_waits == max_waits + 1)
            fail($sformatf("transfer at %h not served in %0d cycles", data_item.address, max_waits));
        end else if (other_left > 0) begin
          other_left--;
        end
      end

      // address phase
      if (address_valid && bus_ready === 1'b1 && !data_valid) begin
        data_item = address_item;
        data_valid = 1;
        data_waits = 0;
        other_left = address_item.select ? 0 : address_item.other_waits;
        address_valid = 0;
        if (address_item.id != 0)
          bus.results[address_item.id].accept_time = $realtime;
      end
    end

    #(drive_delay);

    if (reset_active && $realtime >= reset_release_time) begin
      reset_active = 0;
      hresetn = 1'b1;
      last_reset_release = $realtime;
    end

    if (hresetn) begin
      other_wait = data_valid && !data_item.select && other_left > 0;
      if (data_valid && data_item.write)
        hwdata = data_item.data;
      else
        hwdata = random32();
      if (!address_valid) begin
        if (bus.queue.size() != 0) begin
          address_item = bus.queue.pop_front();
          address_valid = 1;
          drive_address(address_item);
        end else begin
          drive_idle();
        end
      end
    end
  end

endmodule
