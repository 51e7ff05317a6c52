module bsync_tb_core_clock;
  import bsync_tb_pkg::*;

  // clocks
  real core_period = 0.0;
  real bus_period = 20.0;
  real bus_phase;
  bit bus_phase_drawn = 0;
  realtime drive_delay = 2.0;
  int max_cycles = 40;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  bit core_enable = 0;
  int core_edges = 0;

  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // dut ports
  logic         east_clk;
  logic [127:0] east_data;
  logic [1:0]   east_valid;
  logic [7:0]   east_tag;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'd0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  bsync dut (
    .clk_core        (clk_core),
    .hclk            (hclk),
    .scan_clk        (1'b0),
    .core_rst_n      (core_rst_n),
    .hresetn         (hresetn),
    .west_valid      (1'b0),
    .west_line_start (1'b0),
    .west_data_h     (32'd0),
    .west_data_v     (32'd0),
    .east_clk        (east_clk),
    .east_data       (east_data),
    .east_valid      (east_valid),
    .east_tag        (east_tag),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (3'd0),
    .hprot           (4'd3),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // clk_core keeps its grid while stopped: it falls whenever it is high and rises only while
  // core_enable is set, so clearing core_enable stops it low after its next falling edge
  initial begin
    #1;
    forever begin
      if (clk_core || core_enable)
        clk_core = ~clk_core;
      #(core_period / 2.0);
    end
  end

  always @(posedge clk_core)
    core_edges++;

  initial begin
    wait (bus_phase_drawn);
    #(bus_phase);
    $display("core_clock: first hclk edge at %0.3f ns", $realtime);
    forever begin
      hclk = ~hclk;
      #(bus_period / 2.0);
    end
  end

  // bus outputs as they stand at the coming hclk edge
  logic ready_seen = 1'b1;
  logic resp_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  int bus_edges = 0;
  bit busy = 0;
  int transfers = 0;
  int longest_wait = 0;

  always @(negedge hclk) begin
    ready_seen = hreadyout;
    resp_seen = hresp;
    rdata_seen = hrdata;
  end

  // Without a transfer the port must rest at OKAY with hrdata zero, in bus reset too. The first
  // hclk edges are left out, because the power-up clear of the port's registers needs one.
  always @(posedge hclk) begin
    bus_edges++;
    if (bus_edges > 2 && !busy && (ready_seen !== 1'b1 || resp_seen !== 1'b0 || rdata_seen !== '0))
      fail($sformatf("idle bus: hreadyout %b hresp %b hrdata %h", ready_seen, resp_seen, rdata_seen));
  end

  task automatic bus_cycles(input int n);
    repeat (n) begin
      @(posedge hclk);
      #(drive_delay);
    end
  endtask

  // a ternary of two literals pads the shorter one, so the words are chosen by if
  function automatic string verb(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string outcome(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic string name_of(logic [15:0] address);
    case (address)
      CTRL: return "CTRL";
      SEQ_LEN: return "SEQ_LEN";
      STATUS: return "STATUS";
      ERROR_FLAGS: return "ERROR";
      LINE_COUNT: return "LINE_COUNT";
      BURST_COUNT: return "BURST_COUNT";
      OUT_LINE_COUNT: return "OUT_LINE_COUNT";
      PARAMS: return "PARAMS";
      default: return address < RUN_PHASE_BASE && address >= START_PHASE_BASE ? "table word" : "entry word";
    endcase
  endfunction

  // One NONSEQ word transfer from an idle bus, started 2 ns after an hclk edge. A transfer that is
  // still waiting 40 hclk cycles after its address phase stalls the bus for good, so the run ends.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output bit error, output logic [31:0] read_data);
    int cycles;
    bit error_first;
    realtime start;
    logic ready;
    logic response;
    logic [31:0] rdata;

    busy = 1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'd2;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    start = $realtime;
    #(drive_delay);
    hsel = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
    haddr = 16'(random32());
    hwdata = write ? data : random32();

    cycles = 0;
    error_first = 0;
    error = 0;
    read_data = '0;
    forever begin
      @(posedge hclk);
      cycles++;
      ready = ready_seen;
      response = resp_seen;
      rdata = rdata_seen;
      if (ready === 1'bx || response === 1'bx)
        fail($sformatf("%s %s: unknown hreadyout or hresp", verb(write), name_of(address)));
      if (rdata !== '0 && !(ready === 1'b1 && response === 1'b0 && !write))
        fail($sformatf("%s %s: hrdata %h outside the last cycle of an OKAY read", verb(write),
                       name_of(address), rdata));
      if (error_first && !(ready === 1'b1 && response === 1'b1))
        fail($sformatf("%s %s: error response cut short, hreadyout %b hresp %b", verb(write),
                       name_of(address), ready, response));
      if (!error_first && ready === 1'b1 && response === 1'b1)
        fail($sformatf("%s %s: error response without its first cycle", verb(write), name_of(address)));
      error_first = ready === 1'b0 && response === 1'b1;
      if (ready === 1'b1) begin
        error = response;
        read_data = rdata;
        break;
      end
      if (cycles == max_cycles) begin
        fail($sformatf("%s %s (%h) not served within %0d hclk cycles, hreadyout low since the address phase at %0.1f ns",
                       verb(write), name_of(address), address, max_cycles, start));
        $display("bus: the transfer stalls the bus, the run ends here");
        finish();
      end
    end
    #(drive_delay);
    busy = 0;
    transfers++;
    if (cycles - 1 > longest_wait)
      longest_wait = cycles - 1;
    if (write)
      $display("bus: %0.1f ns write %s (%h) %h: %s after %0d cycles", start, name_of(address), address, data,
               outcome(error), cycles);
    else
      $display("bus: %0.1f ns read %s (%h): %s after %0d cycles, hrdata %h", start, name_of(address), address,
               outcome(error), cycles, read_data);
  endtask

  // the word last deposited into the response FIFO, so that a read that returns it is named
  logic [31:0] stale_word = '0;
  bit stale_set = 0;

  // a transfer that must end with ERROR
  task automatic refused(input bit write, input logic [15:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] read_data;
    transfer(write, address, data, error, read_data);
    if (!error && write)
      fail($sformatf("write %s completed OKAY while the core is in reset, ERROR expected", name_of(address)));
    else if (!error && stale_set && read_data == stale_word)
      fail($sformatf("read %s completed OKAY with hrdata %h, the stale word of the response FIFO, while the core is in reset",
                     name_of(address), read_data));
    else if (!error)
      fail($sformatf("read %s completed OKAY with hrdata %h while the core is in reset, ERROR expected",
                     name_of(address), read_data));
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] read_data;
    transfer(1, address, data, error, read_data);
    if (error)
      fail($sformatf("write %s (%h) ended with ERROR", name_of(address), address));
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    bit error;
    transfer(0, address, '0, error, data);
    if (error)
      fail($sformatf("read %s (%h) ended with ERROR", name_of(address), address));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string why);
    logic [31:0] data;
    read_okay(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, %h expected (%s)", name_of(address), address, data, expected, why));
    else
      $display("check: %s (%h) reads %h (%s)", name_of(address), address, data, why);
  endtask

  // state of the block as loaded, and the values of the refused writes
  int seq_depth = 0;
  logic [15:0] entry_address;
  logic [15:0] table_word_address;
  logic [31:0] entry_value;
  logic [31:0] table_value;
  bit loaded = 0;

  function automatic logic [31:0] params_word(int depth);
    return {16'd0, 8'(LATENCY), 1'b0, 7'(depth)};
  endfunction

  function automatic logic [31:0] reset_value(int i);
    return i == 1 ? 32'd1 : i == 7 ? params_word(seq_depth) : 32'd0;
  endfunction

  task automatic read_params();
    logic [31:0] data;
    read_okay(PARAMS, data);
    if (data[31:16] != '0 || data[15:8] != 8'(LATENCY) || data[7] || data[6:0] < 16 || data[6:0] > 64)
      fail($sformatf("PARAMS reads %h", data));
    else
      seq_depth = int'(data[6:0]);
    $display("check: PARAMS reads %h, SEQ_DEPTH %0d", data, seq_depth);
  endtask

  task automatic load();
    entry_address = ENTRY_BASE + 16'(16 * random_range(0, seq_depth - 1) + 4 * random_range(2, 3));
    table_word_address = table_address(random_range(0, 2), random_range(0, 2), random_range(0, 255));
    entry_value = random32();
    table_value = random32();
    write_okay(SEQ_LEN, 32'(random_range(2, seq_depth)));
    write_okay(CTRL, 32'd0);
    write_okay(entry_address, entry_value);
    write_okay(table_word_address, table_value);
    read_check(entry_address, entry_value, "loaded");
    read_check(table_word_address, table_value, "loaded");
    loaded = 1;
  endtask

  // The four kinds of transfer made while the core is in reset, the drawn one first. The writes
  // carry values that the block does not hold, so that a write that lands shows in the read-back.
  logic [31:0] refused_entry;
  logic [31:0] refused_table;

  task automatic refused_set(input int first);
    refused_entry = loaded ? ~entry_value : random32();
    refused_table = loaded ? ~table_value : random32();
    for (int k = 0; k < 4; k++)
      case ((first + k) % 4)
        0: refused(0, PARAMS, '0);
        1: refused(1, SEQ_LEN, 32'(random_range(2, seq_depth > 2 ? seq_depth : 64)));
        2: refused(1, entry_address, refused_entry);
        default: refused(1, table_word_address, refused_table);
      endcase
  endtask

  // clk_core started again, core_rst_n held low 300 ns with it running and then released; the
  // bus waits out the 6 hclk cycles that the core reset may still be seen after the release
  task automatic restart_core();
    realtime first_edge;
    core_enable = 1;
    @(posedge clk_core);
    first_edge = $realtime;
    $display("core_clock: clk_core runs again from %0.1f ns", first_edge);
    bus_cycles(random_range(1, 4));
    refused(0, PARAMS, '0);
    #(first_edge + 300.0 + core_period * real'(random_range(1, 9)) / 10.0 - $realtime);
    core_rst_n = 1'b1;
    $display("core_clock: core_rst_n released at %0.1f ns", $realtime);
    bus_cycles(6);
  endtask

  task automatic read_back();
    for (int i = 0; i < 8; i++)
      read_check(16'(4 * i), reset_value(i), "reset value");
    if (loaded) begin
      read_check(entry_address, entry_value, "written before the reset");
      read_check(table_word_address, table_value, "written before the reset");
    end else begin
      logic [31:0] data;
      read_okay(entry_address, data);
      if (data == refused_entry)
        fail($sformatf("entry word (%h) reads %h, the value of a refused write", entry_address, data));
      read_okay(table_word_address, data);
      if (data == refused_table)
        fail($sformatf("table word (%h) reads %h, the value of a refused write", table_word_address, data));
      $display("check: neither refused write reads back");
    end
  endtask

  // case 1: the core reset falls between rising clk_core edges and clk_core stops low after its
  // next falling edge, with or without one more rising edge
  task automatic stop_round(input int round);
    int extra;
    int delay;
    int first;
    int edges_at_fall;
    realtime last_edge;

    load();
    extra = random_range(0, 1);
    delay = random_range(0, 10);
    first = random_range(0, 3);
    $display("round %0d: rising clk_core edges after the fall %0d, address phase %0d hclk cycles after the first edge after the stop (%s)",
             round, extra, delay + 1, verb(first != 0));

    @(posedge clk_core);
    if (extra == 0)
      #(0.1 + (core_period / 2.0 - 0.2) * real'(random_range(0, 100)) / 100.0);
    else
      #(0.1 + (core_period - 0.2) * real'(random_range(0, 100)) / 100.0);
    core_rst_n = 1'b0;
    edges_at_fall = core_edges;
    $display("core_clock: core_rst_n falls at %0.3f ns with clk_core at %b", $realtime, clk_core);
    if (extra != 0)
      @(posedge clk_core);
    core_enable = 0;
    @(negedge clk_core);
    last_edge = $realtime;
    $display("core_clock: clk_core stops low at %0.3f ns", last_edge);

    // Counted from the first hclk edge after the stop rather than by a delay from it: where the
    // delay ended on an hclk edge, the simulator skipped that edge in the bench's samplers.
    bus_cycles(1 + delay);
    refused_set(first);
    bus_cycles(random_range(20, 60));
    refused(0, PARAMS, '0);
    if (core_edges - edges_at_fall != extra || clk_core !== 1'b0)
      fail($sformatf("clk_core rose %0d times after the fall, %0d intended", core_edges - edges_at_fall, extra));

    restart_core();
    read_back();
  endtask

  // Case 2: power-up with clk_core still. The simulator starts every register at zero. The
  // power-up states in which hclk may miss the core reset (the core reset synchronizer at 0, the
  // hclk sides' synchronizers of it at their input's level, and the response FIFO's write
  // pointer, which has no clear of its own, at the given value) are laid down by
  // bsync_tb_core_clock_states where the project's runs bind it in; the sign-off's runs of this
  // bench leave the zeros, the case in which the read hangs.
  int pointer = -1;
  bit states_wanted = 0;
  bit states_laid = 0;

  task automatic power_up_still();
    logic [2:0] gray;
    if (pointer < 0)
      pointer = random_range(0, 7);
    gray = 3'(pointer) ^ (3'(pointer) >> 1);
    stale_word = random32() | 32'h1;
    states_wanted = 1;
    #0.6;
    stale_set = states_laid && pointer != 0;
    if (states_laid)
      $display("power_up: response FIFO write pointer %0d (Gray %b), storage %h", pointer, gray, stale_word);
    else
      $display("power_up: power-up states left at the simulator's zeros");

    seq_depth = 64;
    entry_address = ENTRY_BASE + 16'(16 * random_range(0, 15) + 4 * random_range(2, 3));
    table_word_address = table_address(random_range(0, 2), random_range(0, 2), random_range(0, 255));
    #(300.0 + real'(random_range(0, 200)));
    @(posedge hclk);
    #(drive_delay);
    hresetn = 1'b1;
    $display("power_up: hresetn released at %0.1f ns, clk_core still", $realtime);
    bus_cycles(random_range(0, 10));
    refused_set(0);

    restart_core();
    read_params();
    read_back();
  endtask

  // runs
  string test_name = "stop";
  int unsigned seed = 1;
  int rounds = 3;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("hclk_ns=%f", bus_period));
    void'($value$plusargs("pointer=%d", pointer));
    void'($value$plusargs("rounds=%d", rounds));
    Bench::seed(seed);
    bus_phase = 1.5 + real'(random_range(0, 180)) / 10.0;
    bus_phase_drawn = 1;
    $display("core_clock: test %s seed %0d clk_core %0.2f ns hclk %0.2f ns", test_name, seed, core_period, bus_period);

    // the clk_core generator takes its period at 1 ns, so a run without one stops before
    if (core_period <= 2.0) begin
      fail($sformatf("clk_core period %0.2f ns, more than 2 ns needed (+period_ns)", core_period));
      finish();
    end

    case (test_name)
      "stop": begin
        core_enable = 1;
        #(400.0 + real'(random_range(0, 100)) / 10.0);
        core_rst_n = 1'b1;
        @(posedge hclk);
        #(drive_delay);
        hresetn = 1'b1;
        bus_cycles(6);
        read_params();
        for (int round = 1; round <= rounds; round++)
          stop_round(round);
      end
      "power_up": begin
        power_up_still();
        stop_round(1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    #200us;
    fail("watchdog: the run did not end within 200 us");
    finish();
  end

  task automatic finish();
    $display("bus: %0d transfers completed, the longest with %0d wait states", transfers, longest_wait);
    if (Bench::errors != 0) begin
      $display("core_clock: %0d errors", Bench::errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
