module bsync_tb;
  import bsync_tb_pkg::*;

  // clocks
  real core_period = 12.0;
  real bus_period = 20.0;
  real scan_period = 50.0;
  real bus_phase;
  bit bus_phase_drawn = 0;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  bit core_clock_on = 0;
  bit bus_clock_on = 0;
  bit scan_clock_on = 0;

  logic core_rst_n = 1'b1;

  // dut ports
  logic         west_valid;
  logic         west_line_start;
  logic [31:0]  west_data_h;
  logic [31:0]  west_data_v;
  logic         east_clk;
  logic [127:0] east_data;
  logic [1:0]   east_valid;
  logic [7:0]   east_tag;
  logic         hresetn;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  // the clocks the bench works on: in test mode scan_clk drives every tree
  logic core_clock;
  logic bus_clock;
  assign core_clock = test_mode ? scan_clk : clk_core;
  assign bus_clock = test_mode ? scan_clk : hclk;

  bsync dut (
    .clk_core        (clk_core),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .hresetn         (hresetn),
    .west_valid      (west_valid),
    .west_line_start (west_line_start),
    .west_data_h     (west_data_h),
    .west_data_v     (west_data_v),
    .east_clk        (east_clk),
    .east_data       (east_data),
    .east_valid      (east_valid),
    .east_tag        (east_tag),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  bsync_tb_ahb u_ahb (
    .clk       (bus_clock),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  bsync_tb_west u_west (
    .clk             (core_clock),
    .east_clk        (east_clk),
    .west_valid      (west_valid),
    .west_line_start (west_line_start),
    .west_data_h     (west_data_h),
    .west_data_v     (west_data_v)
  );

  bsync_tb_east u_east (
    .clk        (core_clock),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .east_clk   (east_clk),
    .east_data  (east_data),
    .east_valid (east_valid),
    .east_tag   (east_tag)
  );

  bsync_tb_score u_score (
    .clk             (core_clock),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .west_valid      (west_valid),
    .west_line_start (west_line_start),
    .west_data_h     (west_data_h),
    .west_data_v     (west_data_v),
    .east_clk        (east_clk),
    .east_data       (east_data),
    .east_valid      (east_valid),
    .east_tag        (east_tag)
  );

  initial begin
    #1;
    forever begin
      if (core_clock_on)
        clk_core = ~clk_core;
      #(core_period / 2.0);
    end
  end

  // The start waits for the seed's draw of bus_phase, which another process makes at time 0,
  // so that the delay is not read before it is set.
  initial begin
    wait (bus_phase_drawn);
    #(1.0 + bus_phase);
    if (bus_clock_on)
      $display("bsync_tb: first hclk edge at %0.3f ns", $realtime);
    forever begin
      if (bus_clock_on)
        hclk = ~hclk;
      #(bus_period / 2.0);
    end
  end

  initial begin
    #1;
    forever begin
      if (scan_clock_on)
        scan_clk = ~scan_clk;
      #(scan_period / 2.0);
    end
  end

  // the bus manager keeps the transfers; collect judges them in order
  function automatic void submit(bit write, logic [15:0] address, logic [31:0] data,
                                 logic [2:0] size = 3'd2, logic [1:0] trans = 2'd2,
                                 bit select = 1, int other_waits = 0);
    void'(u_ahb.bus.submit(write, address, data, size, trans, select, other_waits));
  endfunction

  task automatic collect();
    while (u_ahb.bus.outstanding.size() != 0) begin
      request_t q;
      q = u_ahb.bus.outstanding.pop_front();
      while (!u_ahb.bus.done(q.id))
        @(posedge bus_clock);
      u_score.model.judge(q, u_ahb.bus.take(q.id));
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] read_data, input logic [2:0] size = 3'd2);
    request_t q;
    result_t r;
    collect();
    void'(u_ahb.bus.submit(write, address, data, size, 2'd2, 1, 0));
    q = u_ahb.bus.outstanding.pop_front();
    while (!u_ahb.bus.done(q.id))
      @(posedge bus_clock);
    r = u_ahb.bus.take(q.id);
    u_score.model.judge(q, r);
    error = r.error;
    read_data = r.read_data;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] read_data;
    access(1, address, data, error, read_data);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    access(0, address, '0, error, data);
  endtask

  task automatic check_read(input logic [15:0] address);
    logic [31:0] data;
    read(address, data);
  endtask

  task automatic load_entry(input int e, input int subswath, input int blocks, input int lines,
                            input int overlap_start, input int overlap_end,
                            input logic [31:0] phase_offset, input logic [31:0] rate_offset);
    logic [15:0] base;
    base = ENTRY_BASE + 16'(16 * e);
    submit(1, base, entry_word0(subswath, blocks, lines));
    submit(1, base + 16'd4, entry_word1(overlap_start, overlap_end));
    submit(1, base + 16'd8, phase_offset);
    submit(1, base + 16'd12, rate_offset);
    collect();
  endtask

  task automatic load_tables(input int subswath, input int blocks);
    for (int b = 0; b < blocks; b++) begin
      for (int t = 0; t < 3; t++)
        submit(1, table_address(t, subswath, b), random32());
      if (u_ahb.bus.outstanding.size() > 24)
        collect();
    end
    collect();
  endtask

  task automatic start(input int length);
    write(SEQ_LEN, 32'(length));
    write(CTRL, 32'd1);
  endtask

  task automatic check_registers();
    for (int i = 0; i < 8; i++)
      submit(0, 16'(4 * i), '0);
    collect();
  endtask

  task automatic check_entries(input int first, input int count);
    for (int e = first; e < first + count; e++)
      for (int w = 0; w < 4; w++)
        submit(0, ENTRY_BASE + 16'(16 * e + 4 * w), '0);
    collect();
  endtask

  task automatic check_tables(input int subswath, input int blocks);
    for (int b = 0; b < blocks; b++)
      for (int t = 0; t < 3; t++)
        submit(0, table_address(t, subswath, b), '0);
    collect();
  endtask

  task automatic check_run_tables(input int blocks);
    for (int b = 0; b < blocks; b++) begin
      submit(0, RUN_PHASE_BASE + 16'(4 * b), '0);
      submit(0, RUN_RATE_BASE + 16'(4 * b), '0);
    end
    collect();
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clock);
  endtask

  task automatic bus_cycles(input int n);
    repeat (n) @(posedge bus_clock);
  endtask

  task automatic wait_quiet();
    u_west.drain();
    while (!u_score.model.settled())
      @(posedge core_clock);
    core_cycles(4);
  endtask

  // core reset, asserted now for the given time
  task automatic core_reset(input realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // bus reset, asserted now and released on the first hclk edge after the given time
  task automatic bus_reset(input realtime length);
    u_ahb.assert_reset(length);
    while (!hresetn)
      @(posedge bus_clock);
  endtask

  // moves off the clk_core edges by a random part of the period
  task automatic random_offset();
    @(posedge core_clock);
    #(0.5 + real'(random_range(0, 1000)) / 1000.0 * (core_period - 1.0));
  endtask

  task automatic power_up();
    core_clock_on = !test_mode;
    bus_clock_on = !test_mode;
    scan_clock_on = test_mode;
    u_east.phase_length = core_period;
    u_score.model.core_period = core_period;
    u_score.model.bus_period = bus_period;
    #2;
    u_ahb.assert_reset(600.0);
    core_rst_n = 1'b0;
    #200;
    u_east.armed = 1;
    u_score.armed = 1;
    if (test_name == "xcheck") begin
      u_east.check_unknown = 1;
      u_east.unknown_from = $realtime;
    end
    #(400.0 + real'(random_range(0, 100)) / 10.0);
    core_rst_n = 1'b1;
    while (!hresetn)
      @(posedge bus_clock);
    bus_cycles(6);
    // SEQ_DEPTH is the design's own, so the first read of PARAMS sets it rather than checks it
    begin
      request_t q;
      result_t r;
      void'(u_ahb.bus.submit(0, PARAMS, '0, 3'd2, 2'd2, 1, 0));
      q = u_ahb.bus.outstanding.pop_front();
      while (!u_ahb.bus.done(q.id))
        @(posedge bus_clock);
      r = u_ahb.bus.take(q.id);
      if (r.error || r.read_data[31:16] != '0 || r.read_data[15:8] != 8'(LATENCY) || r.read_data[7] != 1'b0
          || r.read_data[6:0] < 16 || r.read_data[6:0] > 64)
        fail($sformatf("PARAMS reads %h, error %0d", r.read_data, r.error));
      else
        u_score.model.seq_depth = int'(r.read_data[6:0]);
    end
  endtask

  // runs

  string test_name = "workload";
  string tests[$];
  int unsigned seed = 1;
  real watchdog_us = 0;

  // +test=a,b runs a, then b, after one power-up
  function automatic void split_tests();
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  function automatic real test_watchdog_us(string name);
    case (name)
      "workload": return 2000.0;
      "vectors": return 2500.0;
      "ahb", "reset_length", "core_reset", "long_burst": return 1200.0;
      default: return 400.0;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("hclk_ns=%f", bus_period));
    Bench::seed(seed);
    u_score.model.trace = $test$plusargs("trace");
    bus_phase = 0.5 + real'(random_range(0, 180)) / 10.0;
    bus_phase_drawn = 1;
    split_tests();
    if (test_name == "test_mode")
      test_mode = 1'b1;
    foreach (tests[i])
      watchdog_us += test_watchdog_us(tests[i]);
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("bsync_tb: test %s seed %0d clk_core %0.2f ns hclk %0.2f ns", test_name, seed, core_period, bus_period);

    power_up();
    foreach (tests[i])
      case (tests[i])
        "workload": run_workload();
        "sequence": run_sequence();
        "long_burst": run_long_burst();
        "lines": run_lines();
        "ahb": run_ahb();
        "core_reset": run_core_reset();
        "bus_reset": run_bus_reset();
        "reset_length": run_reset_length();
        "test_mode": run_test_mode();
        "vectors": run_vectors();
        "restart": run_restart();
        "xcheck": run_xcheck();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    finish();
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    finish();
  end

  task automatic finish();
    u_east.report();
    u_score.model.report(test_name == "workload");
    $display("bus: %0d transfers completed, the longest with %0d wait states", u_ahb.transfers_done, u_ahb.longest_wait);
    $display("FIGURE cycles %0d", u_score.model.edge_count);
    if (Bench::errors != 0) begin
      $display("bsync_tb: %0d errors", Bench::errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // sustained full-rate lines across burst and subswath changes
  task automatic run_workload();
    int blocks[3] = '{200, 256, 225};
    int lines = 3;
    for (int s = 0; s < 3; s++)
      load_tables(s, blocks[s]);
    load_entry(0, 0, blocks[0], lines, 1, 1, random32(), random32());
    load_entry(1, 1, blocks[1], lines, 2, 1, random32(), random32());
    load_entry(2, 2, blocks[2], lines, 0, 2, random32(), random32());
    start(3);
    $display("FIGURE traffic_start_ns %0.0f", $realtime);

    // back to back within a burst; an odd gap moves the last burst to the other clk_half phase
    u_west.plan.lines_full_rate(lines, 8 * blocks[0], 0);
    u_west.plan.lines_full_rate(lines, 8 * blocks[1], 1);
    u_west.plan.idle(3);
    u_west.plan.lines_full_rate(lines, 8 * blocks[2], 0);
    u_west.plan.lines_full_rate(1, 8 * blocks[0], 1);
    wait_quiet();
    $display("FIGURE traffic_end_ns %0.0f", $realtime);

    check_registers();
    check_entries(0, 3);
    check_run_tables(4);
    for (int s = 0; s < 3; s++) begin
      submit(0, table_address(0, s, blocks[s] - 1), '0);
      submit(0, table_address(2, s, 0), '0);
    end
    collect();
    if (u_score.model.first_in_slot[0] == 0 || u_score.model.first_in_slot[1] == 0)
      fail("line starts did not fall on both clk_half phases");
  endtask

  // the lines of one burst, back to back or with idle cycles and valid gaps between them
  function automatic void burst_lines(int blocks, int lines);
    for (int n = 0; n < lines; n++) begin
      if (chance(40)) begin
        u_west.plan.lines_full_rate(1, 8 * blocks, 1);
      end else begin
        u_west.plan.idle(random_range(0, 5));
        u_west.plan.line(8 * blocks, chance(50) ? random_range(1, 20) : 0);
      end
    end
  endfunction

  // reseed, overlap tags, sequence wrap, SEQ_LEN and entry changes during a burst
  task automatic run_sequence();
    int blocks[4] = '{2, 7, 3, 5};
    int lines[4] = '{3, 4, 1, 2};
    load_tables(0, 5);
    load_tables(1, 7);
    load_tables(2, 3);
    load_entry(0, 0, blocks[0], lines[0], 1, 1, random32(), random32());
    load_entry(1, 1, blocks[1], lines[1], 2, 5, random32(), random32());
    load_entry(2, 2, blocks[2], lines[2], 0, 0, random32(), random32());
    load_entry(3, 0, blocks[3], lines[3], 3, 1, random32(), random32());
    start(4);

    // two passes through the sequence
    for (int pass = 0; pass < 2; pass++)
      for (int e = 0; e < 4; e++)
        burst_lines(blocks[e], lines[e]);
    wait_quiet();
    check_registers();
    check_run_tables(7);

    // a restart, then entry 1 rewritten and SEQ_LEN shortened during entry 1's burst
    write(CTRL, 32'd0);
    write(CTRL, 32'd1);
    burst_lines(blocks[0], lines[0]);
    u_west.plan.idle(10);
    u_west.plan.line(8 * blocks[1], 0);
    while (u_west.plan.schedule.size() > 30)
      @(posedge core_clock);
    submit(1, ENTRY_BASE + 16'(16 + 8), random32());
    submit(1, ENTRY_BASE + 16'(16), entry_word0(2, 3, 2));
    submit(1, SEQ_LEN, 32'd2);
    collect();
    wait_quiet();

    // the burst keeps its copy; then entry 0, then entry 1 with its new fields
    burst_lines(blocks[1], lines[1] - 1);
    burst_lines(blocks[0], lines[0]);
    burst_lines(3, 2);
    wait_quiet();
    check_registers();
    check_entries(0, 4);

    // back to four entries: 2, 3, 0, 1
    write(SEQ_LEN, 32'd4);
    burst_lines(blocks[2], lines[2]);
    burst_lines(blocks[3], lines[3]);
    burst_lines(blocks[0], lines[0]);
    burst_lines(3, 2);
    wait_quiet();
    check_registers();
    check_run_tables(3);
    if (u_score.model.count_orphan != 0 || u_score.model.count_ignored != 0 || u_score.model.count_short != 0)
      fail("the sequence traffic did not follow the entries");
  endtask

  // long bursts at full rate: line indices and counters past 256, 512 and 1024
  int tagged_starts = 0;
  int tagged_ends = 0;

  task automatic count_burst_tags();
    forever begin
      @(posedge core_clock);
      #1;
      if (east_clk === 1'b1 && east_tag[1:0] != 2'b00) begin
        if (east_tag[2])
          tagged_starts++;
        if (east_tag[7])
          tagged_ends++;
      end
    end
  endtask

  task automatic run_long_burst();
    load_tables(0, 2);
    load_tables(1, 3);
    load_tables(2, 2);
    load_entry(0, 0, 2, 600, 300, 270, random32(), random32());
    load_entry(1, 1, 3, 2, 1, 1, random32(), random32());
    load_entry(2, 2, 2, 300, 257, 44, random32(), random32());
    load_entry(3, 1, 2, 1025, 1000, 4095, random32(), random32());
    start(4);
    fork
      count_burst_tags();
    join_none

    // entry 0, stopped at line indices 256 and 598 for the registers
    u_west.plan.lines_full_rate(257, 16, 0);
    wait_quiet();
    check_registers();
    u_west.plan.lines_full_rate(342, 16, 0);
    wait_quiet();
    check_registers();

    // its last line, then entries 1 and 2 back to back
    u_west.plan.lines_full_rate(1, 16, 0);
    u_west.plan.lines_full_rate(2, 24, 1);
    u_west.plan.lines_full_rate(300, 16, 1);
    wait_quiet();
    check_registers();

    // entry 3 up to index 1023, then its last line and the wrap into entry 0
    u_west.plan.lines_full_rate(1024, 16, 0);
    wait_quiet();
    check_registers();
    u_west.plan.lines_full_rate(1, 16, 0);
    u_west.plan.lines_full_rate(1, 16, 1);
    wait_quiet();
    disable fork;
    check_registers();
    check_entries(0, 4);
    check_run_tables(2);
    if (u_score.model.count_accepted != 1928 || u_score.model.count_reseed != 5
        || u_score.model.count_ignored != 0 || u_score.model.count_short != 0 || u_score.model.count_orphan != 0)
      fail($sformatf("long bursts: %0d lines in %0d bursts accepted, expected 1928 in 5",
                     u_score.model.count_accepted, u_score.model.count_reseed));
    if (tagged_starts != 5 || tagged_ends != 4)
      fail($sformatf("long bursts: %0d lines tagged burst start and %0d burst end, expected 5 and 4",
                     tagged_starts, tagged_ends));
  endtask

  // gaps, short lines, ignored line starts, orphans, RUN cleared in a line
  task automatic random_traffic(input int events, input int blocks);
    for (int n = 0; n < events; n++) begin
      int kind;
      kind = random_range(0, 99);
      if (kind < 35) begin
        u_west.plan.line(8 * blocks, random_range(0, 40));
      end else if (kind < 50) begin
        // next line start with 0 to 10 samples of this line left
        int left;
        left = random_range(0, 10);
        u_west.plan.line(8 * blocks - left, random_range(0, 30));
        u_west.plan.push(0, 1);
        repeat (left) u_west.plan.push(chance(70), 0);
        repeat (NOTICE - 1 - (left < NOTICE - 1 ? left : NOTICE - 1)) u_west.plan.push(0, 0);
        repeat (8 * blocks) u_west.plan.push(1, 0);
      end else if (kind < 62) begin
        // a line start inside the notice of another
        u_west.plan.push(0, 1);
        repeat (random_range(0, 6)) u_west.plan.push(0, 0);
        u_west.plan.push(0, 1);
        repeat (8 * blocks + 8) u_west.plan.push(chance(80), 0);
      end else if (kind < 72) begin
        // a line start in the middle of a line
        u_west.plan.push(0, 1);
        repeat (NOTICE - 1) u_west.plan.push(0, 0);
        repeat (random_range(1, 8 * blocks - 9)) u_west.plan.push(1, 0);
        u_west.plan.push(chance(50), 1);
        repeat (8 * blocks) u_west.plan.push(1, 0);
      end else if (kind < 85) begin
        repeat (random_range(1, 6)) u_west.plan.push(chance(60), 0);
      end else begin
        u_west.plan.idle(random_range(0, 9));
      end
    end
  endtask

  // four loads of one word fill every slot of the command FIFO; a slot replayed after a reset
  // would take the word back to an older value
  task automatic fill_witness(input logic [15:0] address);
    repeat (4)
      submit(1, address, random32());
    submit(0, address, '0);
    collect();
  endtask

  // completes a line left open by random traffic, so that no sample meets a later CTRL write
  task automatic finish_open_line();
    wait_quiet();
    if (u_score.model.open_line.valid)
      repeat (u_score.model.open_line.length - u_score.model.open_line.count)
        u_west.plan.push(1, 0);
    wait_quiet();
  endtask

  task automatic run_lines();
    load_tables(1, 4);
    load_tables(2, 3);
    load_entry(0, 1, 4, 5, 1, 2, random32(), random32());
    load_entry(1, 2, 3, 3, 0, 1, random32(), random32());
    load_entry(2, 2, 2, 4, 2, 0, random32(), random32());
    start(3);

    // each flag on its own: an orphan, a line start in a notice, a short line
    u_west.plan.idle(4);
    u_west.plan.push(1, 0);
    wait_quiet();
    check_registers();
    write(ERROR_FLAGS, 32'h4);
    u_west.plan.push(0, 1);
    u_west.plan.idle(3);
    u_west.plan.push(0, 1);
    u_west.plan.idle(4);
    repeat (32) u_west.plan.push(1, 0);
    wait_quiet();
    check_registers();
    write(ERROR_FLAGS, 32'h1);
    u_west.plan.line(24, 0);
    u_west.plan.idle(4);
    u_west.plan.lines_full_rate(1, 24, 0);
    wait_quiet();
    check_registers();
    write(ERROR_FLAGS, 32'h7);
    check_registers();

    random_traffic(60, 3);
    wait_quiet();
    check_registers();
    write(ERROR_FLAGS, 32'(random32()) & 32'h5);
    check_registers();
    write(ERROR_FLAGS, 32'hFFFF_FFFF);
    check_registers();

    // RUN cleared in a long line: the line runs to its end, later line starts are ignored quietly
    finish_open_line();
    load_entry(3, 1, 4, 2, 0, 0, random32(), random32());
    write(SEQ_LEN, 32'd4);
    write(CTRL, 32'd0);
    write(CTRL, 32'd1);
    u_west.plan.line(32, 20);
    while (u_west.plan.schedule.size() > 24)
      @(posedge core_clock);
    write(CTRL, 32'd0);
    wait_quiet();
    u_west.plan.line(32, 0);
    u_west.plan.idle(3);
    u_west.plan.push(1, 0);
    u_west.plan.push(1, 0);
    wait_quiet();
    check_registers();

    // restart from entry 0
    write(CTRL, 32'd1);
    random_traffic(40, 4);
    wait_quiet();
    check_registers();
    check_run_tables(4);
    if (u_score.model.first_in_slot[0] == 0 || u_score.model.first_in_slot[1] == 0)
      fail("line starts did not fall on both clk_half phases");
    if (u_score.model.count_short == 0 || u_score.model.count_ignored == 0 || u_score.model.count_orphan == 0
        || u_score.model.count_stopped == 0)
      fail("the traffic missed a short line, an ignored line start, an orphan or a stopped line start");
  endtask

  int last_raced;

  // memory map, refused accesses and loads during lines
  task automatic run_ahb();
    int depth;
    logic [15:0] unmapped[$];
    depth = u_score.model.seq_depth;

    // every table region: first, last and random words
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < 3; t++) begin
        submit(1, table_address(t, s, 0), random32());
        submit(1, table_address(t, s, 255), random32());
        repeat (3) submit(1, table_address(t, s, random_range(1, 254)), random32());
      end
    collect();
    for (int e = 0; e < depth; e++) begin
      submit(1, ENTRY_BASE + 16'(16 * e), entry_word0(random_range(0, 2), random_range(2, 256),
                                                      random_range(1, 65535)) | (random32() & 32'h0000_CE00));
      submit(1, ENTRY_BASE + 16'(16 * e + 4), random32());
      submit(1, ENTRY_BASE + 16'(16 * e + 8), random32());
      submit(1, ENTRY_BASE + 16'(16 * e + 12), random32());
      if (u_ahb.bus.outstanding.size() > 16)
        collect();
    end
    collect();
    check_entries(0, depth);
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < 3; t++) begin
        submit(0, table_address(t, s, 0), '0);
        submit(0, table_address(t, s, 255), '0);
      end
    collect();

    // refused: unmapped, subswath 3, wrong size, unaligned, read-only
    unmapped = '{16'h0020, 16'h0FFC, 16'(16'h1000 + 16 * depth), 16'h13FC, 16'h1400, 16'h2000,
                 16'h3FFC, 16'h4C00, 16'h4FFC, 16'h5C00, 16'h5E00, 16'h5FFC, 16'h6C00, 16'h6FFC,
                 16'h7800, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      submit(0, unmapped[i], '0);
      submit(1, unmapped[i], random32());
    end
    collect();
    repeat (20) begin
      logic [15:0] address;
      int index;
      int word_index;
      address = 16'(random32()) & 16'hFFFC;
      if (decode(address, depth, index, word_index) == REGION_NONE) begin
        submit(0, address, '0);
        submit(1, address, random32());
      end
    end
    collect();
    foreach (unmapped[i])
      if (unmapped[i] >= 16'h4000 && unmapped[i] < 16'h7000) begin
        logic [15:0] below;
        below = unmapped[i] - 16'h0C00;
        submit(0, below, '0);
      end
    collect();
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        submit(1, SEQ_LEN, 32'd5, 3'(size));
        submit(1, table_address(1, 1, 0), random32(), 3'(size));
        submit(0, table_address(1, 1, 0), '0, 3'(size));
        submit(0, CTRL, '0, 3'(size));
      end
    collect();
    for (int offset = 1; offset < 4; offset++) begin
      submit(1, SEQ_LEN + 16'(offset), 32'd5);
      submit(0, table_address(0, 0, 255) + 16'(offset), '0);
      submit(1, ENTRY_BASE + 16'(offset), entry_word0(1, 8, 3));
    end
    collect();
    for (int r = 2; r < 8; r++)
      if (r != 3)
        submit(1, 16'(4 * r), random32());
    submit(1, RUN_PHASE_BASE, random32());
    submit(1, RUN_PHASE_BASE + 16'h3FC, random32());
    submit(1, RUN_RATE_BASE, random32());
    submit(1, RUN_RATE_BASE + 16'h3FC, random32());
    submit(1, RUN_RATE_BASE + 16'(4 * random_range(1, 254)), random32());
    collect();
    check_registers();

    // illegal entry values and SEQ_LEN limits change nothing
    begin
      logic [31:0] bad[$];
      int e;
      e = random_range(0, depth - 1);
      bad = '{entry_word0(3, 8, 3), entry_word0(1, 0, 3), entry_word0(1, 1, 3),
              entry_word0(1, 257, 3), entry_word0(1, 511, 3), entry_word0(2, 200, 0),
              entry_word0(3, 1, 0)};
      foreach (bad[i])
        submit(1, ENTRY_BASE + 16'(16 * e), bad[i]);
      collect();
      check_entries(e, 1);
      submit(1, ENTRY_BASE + 16'(16 * e), entry_word0(2, 2, 1));
      submit(1, ENTRY_BASE + 16'(16 * e), entry_word0(0, 256, 65535));
      collect();
      check_entries(e, 1);
    end
    submit(1, SEQ_LEN, 32'd0);
    submit(1, SEQ_LEN, 32'(depth + 1));
    submit(1, SEQ_LEN, 32'd127);
    submit(0, SEQ_LEN, '0);
    submit(1, SEQ_LEN, 32'(depth));
    submit(0, SEQ_LEN, '0);
    submit(1, SEQ_LEN, 32'hFFFF_FF81);
    submit(0, SEQ_LEN, '0);
    submit(1, CTRL, 32'hFFFF_FFFE);
    submit(0, CTRL, '0);
    collect();

    // every value of SEQ_LEN[6:0] under random unused bits, in a scrambled order so that a
    // refused write meets many held values
    begin
      int first;
      logic [31:0] seq_len_probes[$];
      seq_len_probes = '{32'd96, 32'd127, 32'h0000_00E0, 32'hFFFF_FFE0, 32'h8000_0060, 32'h0000_0FFF,
                         32'h0000_0170, 32'h0000_0141, 32'hFFFF_FFC1};
      first = random_range(0, 127);
      for (int n = 0; n < 128; n++) begin
        int value;
        value = (first + 37 * n) % 128;
        submit(1, SEQ_LEN, (random32() & 32'hFFFF_FF80) | 32'(value));
        submit(0, SEQ_LEN, '0);
        if (u_ahb.bus.outstanding.size() > 16)
          collect();
      end
      foreach (seq_len_probes[i]) begin
        submit(1, SEQ_LEN, 32'(random_range(1, depth)));
        submit(1, SEQ_LEN, seq_len_probes[i]);
        submit(0, SEQ_LEN, '0);
      end
      collect();
    end

    // idle and busy transfers, other subordinates and their wait states
    submit(1, SEQ_LEN, 32'd3);
    submit(0, CTRL, '0, 3'd2, 2'd0);
    submit(1, SEQ_LEN, 32'd9, 3'd2, 2'd1);
    submit(1, SEQ_LEN, 32'd7, 3'd2, 2'd2, 0, 3);
    submit(1, CTRL, 32'd1, 3'd2, 2'd2, 0, 0);
    submit(0, SEQ_LEN, '0, 3'd2, 2'd3);
    submit(1, SEQ_LEN, 32'd11, 3'd2, 2'd2, 0, 5);
    submit(0, SEQ_LEN, '0);
    submit(1, ERROR_FLAGS, 32'd7, 3'd2, 2'd3);
    collect();
    check_registers();

    // loads during lines: words behind the engine, other subswaths, and read-back
    last_raced = -1;
    load_tables(0, 64);
    load_tables(2, 2);
    load_entry(0, 0, 64, 3, 1, 1, random32(), random32());
    load_entry(1, 2, 2, 1, 0, 0, random32(), random32());
    start(2);
    u_west.plan.lines_full_rate(3, 512, 0);
    u_west.plan.line(16, 0);
    u_west.plan.lines_full_rate(3, 512, 0);
    for (int n = 0; n < 250; n++) begin
      int block;
      block = u_score.model.current_block();
      if (u_score.model.burst_count == 3 && u_score.model.line_index == 2 && block >= 0 && block < 56) begin
        // the last line: a curvature load that meets the engine's read of the same word; the
        // write-back of the rate may take either word, and no later line uses it
        int b;
        logic [15:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        b = block + random_range(2, 5);
        if (b <= last_raced)
          b = last_raced + 1;
        last_raced = b;
        address = table_address(2, 0, b);
        old_value = u_score.model.word(address);
        new_value = random32();
        submit(1, address, new_value);
        collect();
        u_score.model.race_curvature(b, old_value, new_value);
        core_cycles(random_range(0, 8));
      end else if (block >= 4 && block < 52) begin
        int b;
        b = random_range(0, block - 3);
        case (random_range(0, 5))
          0: submit(1, table_address(2, 0, b), random32());
          1: submit(1, table_address(0, 0, b), random32());
          2: submit(1, table_address(1, 0, b), random32());
          3: submit(0, table_address(random_range(0, 2), 0, random_range(0, 63)), '0);
          4: submit(1, table_address(random_range(0, 2), 1, random_range(0, 255)), random32());
          default: submit(0, RUN_PHASE_BASE + 16'(4 * random_range(64, 255)), '0);
        endcase
        collect();
      end else begin
        core_cycles(20);
      end
      if (u_west.plan.schedule.size() == 0)
        break;
    end
    wait_quiet();
    check_registers();
    check_tables(0, 64);
    check_run_tables(64);
  endtask

  // core reset alone in mid-traffic, the first access after it, the clk_half sweep, and clk_core
  // stopped in a core reset
  task automatic setup_small();
    load_tables(0, 4);
    load_tables(1, 3);
    load_entry(0, 0, 4, 3, 1, 1, random32(), random32());
    load_entry(1, 1, 3, 2, 0, 1, random32(), random32());
  endtask

  // Asserts core_rst_n and stops clk_core low before the core's synchronizer has taken it, with no
  // rising clk_core edge after the fall or with one. east_clk is low when the clock stops, so that
  // its phases stay whole.
  task automatic stop_core_clock(input bit one_edge);
    if (one_edge)
      @(posedge east_clk);
    else
      @(negedge east_clk);
    #(0.5 + real'(random_range(0, 100)) / 100.0 * (core_period / 2.0 - 1.0));
    core_rst_n = 1'b0;
    if (one_edge)
      @(posedge clk_core);
    @(negedge clk_core);
    core_clock_on = 0;
  endtask

  task automatic run_core_reset();
    logic [15:0] probe;
    setup_small();
    probe = table_address(2, 2, 100);
    write(probe, random32());

    for (int n = 0; n < 8; n++) begin
      start(2);
      u_west.plan.lines_full_rate(4, 32, 0);
      u_west.plan.lines_full_rate(2, 24, 0);
      fill_witness(table_address(1, 2, 100));
      core_cycles(random_range(20, 150));

      // a load and a read in flight, the reset lands inside them
      submit(1, table_address(random_range(0, 1), random_range(0, 1), random_range(0, 2)), random32());
      submit(0, probe, '0);
      submit(1, probe, random32());
      bus_cycles(random_range(0, 14));
      #(real'(random_range(0, 190)) / 10.0);
      core_reset(300.0 + real'(random_range(0, 400)));
      collect();

      // the first access after the release, n hclk cycles later
      bus_cycles(n);
      submit(0, probe, '0);
      submit(0, CTRL, '0);
      submit(1, probe, random32());
      collect();
      u_west.plan.schedule.delete();
      bus_cycles(8);
      check_registers();
      check_tables(0, 4);
      check_tables(1, 3);
      check_read(probe);
      check_read(table_address(1, 2, 100));
    end

    // core_rst_n swept across a clk_half period
    for (int step = 0; step < 48; step++) begin
      start(2);
      u_west.plan.lines_full_rate(2, 32, 0);
      core_cycles(random_range(24, 60));
      @(posedge east_clk);
      #(0.5 * real'(step) * core_period / 12.0 + 0.01);
      core_reset(300.0);
      u_west.plan.schedule.delete();
      bus_cycles(6);
    end

    // clk_core stopped in a core reset: every transfer ends with ERROR and changes nothing
    for (int n = 0; n < 4; n++) begin
      wait_quiet();
      bus_cycles(random_range(0, 6));
      stop_core_clock(n % 2);
      bus_cycles(random_range(0, 10));
      submit(0, PARAMS, '0);
      submit(1, probe, random32());
      submit(0, probe, '0);
      submit(1, CTRL, 32'd1);
      submit(1, table_address(random_range(0, 1), random_range(0, 1), random_range(0, 2)), random32());
      submit(1, ENTRY_BASE + 16'd8, random32());
      submit(0, ENTRY_BASE, '0);
      collect();
      bus_cycles(random_range(0, 40));

      // clk_core runs for the last 300 ns of the reset
      core_clock_on = 1;
      @(posedge clk_core);
      #(300.0 + real'(random_range(0, 1000)) / 10.0);
      core_rst_n = 1'b1;
      bus_cycles(8);
      check_registers();
      check_read(probe);
      check_entries(0, 2);
      check_tables(0, 4);
      check_tables(1, 3);
    end

    start(2);
    u_west.plan.lines_full_rate(3, 32, 0);
    wait_quiet();
    check_registers();
    check_entries(0, 2);
    check_tables(0, 4);
    check_tables(1, 3);
  endtask

  // hresetn alone in mid-traffic, and a write in the first cycle after its release
  task automatic run_bus_reset();
    logic [15:0] probe;
    setup_small();
    start(2);
    probe = table_address(0, 2, 50);
    write(probe, random32());
    for (int n = 0; n < 10; n++) begin
      logic [31:0] value;
      u_west.plan.lines_full_rate(3, 32, 0);
      fill_witness(table_address(2, 2, 60));
      core_cycles(random_range(10, 80));

      submit(1, probe, random32());
      submit(0, table_address(1, 2, 50), '0);
      submit(1, table_address(2, 2, 50), random32());
      bus_cycles(random_range(0, 12));
      #(real'(random_range(0, 190)) / 10.0);
      u_ahb.assert_reset(300.0 + real'(random_range(0, 300)));
      collect();

      // queued while in reset, so its address phase is the first cycle after the release
      value = random32();
      submit(1, probe, value);
      submit(0, probe, '0);
      begin
        request_t q;
        result_t r;
        q = u_ahb.bus.outstanding.pop_front();
        u_ahb.wait_done(q.id);
        r = u_ahb.bus.take(q.id);
        if (r.accept_time - u_ahb.last_reset_release > bus_period)
          fail("the first transfer after hresetn did not start in the first cycle");
        u_score.model.judge(q, r);
        if (r.error)
          fail("write in the first cycle after hresetn answered ERROR");
      end
      collect();
      check_read(table_address(1, 2, 50));
      check_read(table_address(2, 2, 50));
      check_read(table_address(2, 2, 60));
      wait_quiet();
      check_registers();
    end
    check_entries(0, 2);
    check_tables(0, 4);
  endtask

  // both resets at their minimum length in each cycle of a transfer
  bit traffic_paused = 0;

  task automatic background_traffic();
    forever begin
      if (!traffic_paused && u_west.plan.schedule.size() < 100)
        random_traffic(4, random_range(2, 3));
      core_cycles(50);
    end
  endtask

  task automatic run_reset_length();
    logic [15:0] target;
    logic [15:0] other;
    int depth;
    depth = u_score.model.seq_depth;
    for (int s = 0; s < 3; s++)
      load_tables(s, 3);
    for (int e = 0; e < 4; e++)
      load_entry(e, random_range(0, 2), random_range(2, 3), random_range(1, 4), random_range(0, 2),
                 random_range(0, 2), random32(), random32());
    start(random_range(1, 4));
    write(table_address(1, 2, 201), random32());
    traffic_paused = 0;
    fork
      background_traffic();
    join_none

    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < 16; k++)
        for (int op = 0; op < 2; op++) begin
          request_t q;
          result_t r;
          target = table_address(random_range(0, 2), 2, random_range(100, 200));
          other = table_address(1, 2, 201);
          if (!u_score.model.word_known(target))
            write(target, random32());
          fill_witness(table_address(0, 2, 210));
          core_cycles(random_range(0, 20));

          if (op == 0)
            submit(1, target, random32());
          else
            submit(0, other, '0);
          q = u_ahb.bus.outstanding[0];
          while (u_ahb.bus.results[q.id].accept_time < 0 && !u_ahb.bus.done(q.id))
            @(posedge bus_clock);
          bus_cycles(k);
          #(u_ahb.drive_delay);
          if (kind == 0)
            #(real'(random_range(0, 199)) / 10.0);

          case (kind)
            0: core_reset(300.0);
            1: bus_reset(300.0);
            default: begin
              realtime gap;
              gap = real'(random_range(0, 400)) / 10.0;
              fork
                core_reset(300.0);
                begin
                  #(gap);
                  bus_reset(300.0);
                end
              join
            end
          endcase
          collect();
          bus_cycles(6);

          // no replay of the old load, no stale response
          submit(1, target, random32());
          submit(0, other, '0);
          submit(0, target, '0);
          submit(0, table_address(0, 2, 210), '0);
          collect();
          bus_cycles(random_range(0, 30));
          check_read(target);
          // RUN is set with the west port idle, so that no line start meets the write
          if (kind != 1 || chance(30)) begin
            traffic_paused = 1;
            wait_quiet();
            start(random_range(1, 4));
            traffic_paused = 0;
          end
        end
    disable fork;
    u_west.plan.schedule.delete();
    wait_quiet();
    check_registers();
    check_entries(0, 4);
    for (int s = 0; s < 3; s++)
      check_tables(s, 3);
  endtask

  // functional run in test mode on scan_clk
  task automatic run_test_mode();
    u_score.model.order_only = 1;
    load_tables(0, 2);
    load_entry(0, 0, 2, 2, 1, 1, random32(), random32());
    check_tables(0, 2);
    check_entries(0, 1);
    start(1);
    u_west.plan.line(16, 0);
    u_west.plan.line(16, 0);
    wait_quiet();
    core_cycles(20);
    check_registers();
    if (u_score.model.order_matched == 0)
      fail("no sample left east in test mode");
    $display("test mode: %0d samples seen east in order", u_score.model.order_matched);
  endtask

  // the reference model's vectors
  task automatic run_vectors();
    string cases[$];
    cases = '{"workload", "gaps", "corners"};
    foreach (cases[i])
      run_case(cases[i]);
  endtask

  task automatic read_hex(input string path, ref logic [139:0] lines[$]);
    int fd;
    logic [139:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(fd, "%h", value) == 1)
      lines.push_back(value);
    $fclose(fd);
  endtask

  task automatic case_access(input logic [139:0] line, input string where);
    bit expect_error;
    bit is_write;
    logic [2:0] size;
    logic [15:0] address;
    logic [31:0] data;
    bit error;
    logic [31:0] read_data;
    expect_error = line[53];
    is_write = line[52];
    size = line[50:48];
    address = line[47:32];
    data = line[31:0];
    access(is_write, address, data, error, read_data, size);
    if (error != expect_error)
      fail($sformatf("%s: %s %h answered %s, the model says %s", where, is_write ? "write" : "read",
                     address, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    else if (!is_write && !error && read_data !== data)
      fail($sformatf("%s: read %h returned %h, the model says %h", where, address, read_data, data));
  endtask

  // The vectors lie in the tests/cases of the tree that holds this file, so that a patched copy
  // of the sources reads its own. A bench compiled from elsewhere reads them from the project.
  function automatic string cases_folder(string name);
    string file;
    string tail;
    string folder;
    int fd;
    file = `__FILE__;
    tail = "tb/bsync_tb.sv";
    folder = "tests/cases/";
    if (file.len() > tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail) begin
      folder = {file.substr(0, file.len() - tail.len() - 1), folder};
      fd = $fopen({folder, name, "_sizes.hex"}, "r");
      if (fd == 0)
        folder = "tests/cases/";
      else
        $fclose(fd);
    end
    return folder;
  endfunction

  task automatic run_case(input string name);
    string folder;
    logic [139:0] sizes[$];
    logic [139:0] setup[$];
    logic [139:0] west[$];
    logic [139:0] east[$];
    logic [139:0] checks[$];
    logic [139:0] timed[$];
    int phase;
    longint first_edge;
    int beat;
    int mismatches;
    folder = cases_folder(name);
    read_hex({folder, name, "_sizes.hex"}, sizes);
    read_hex({folder, name, "_setup.hex"}, setup);
    read_hex({folder, name, "_west.hex"}, west);
    read_hex({folder, name, "_east.hex"}, east);
    read_hex({folder, name, "_check.hex"}, checks);
    if (sizes.size() > 5)
      read_hex({folder, name, "_timed.hex"}, timed);
    if (sizes.size() < 5 || west.size() != int'(sizes[0]) || setup.size() != int'(sizes[1])
        || east.size() != int'(sizes[2]) || checks.size() != int'(sizes[3])
        || timed.size() != (sizes.size() > 5 ? int'(sizes[5]) : 0)) begin
      fail($sformatf("vectors of %s are incomplete", name));
      return;
    end
    phase = int'(sizes[4]);

    // a clean core for the model's cycle 0
    random_offset();
    core_reset(300.0);
    bus_cycles(8);
    foreach (setup[i])
      case_access(setup[i], {name, " setup"});

    if (timed.size() != 0) begin
      start_aimed_stream(name, west, timed, phase, first_edge);
    end else begin
      u_west.wait_slot = phase == 0 ? 0 : 1;
      foreach (west[i])
        u_west.plan.push_data(west[i][64], west[i][65], west[i][31:0], west[i][63:32]);
      while (u_west.wait_slot >= 0)
        @(posedge core_clock);
      first_edge = u_west.start_edge;
    end

    fork
      // beat b starts at cycle 2b + phase and is launched LATENCY edges later
      begin
        beat = 0;
        mismatches = 0;
        while (beat < east.size()) begin
          longint n;
          @(posedge core_clock);
          #1;
          n = u_score.model.edge_count - 1;
          if (east_clk === 1'b1 && n >= first_edge + longint'(LATENCY + phase)) begin
            logic [139:0] expected;
            expected = east[beat];
            if ({east_valid, east_tag, east_data} !== expected[137:0] && mismatches < 10) begin
              mismatches++;
              fail($sformatf("%s beat %0d: valid %b tag %h data %h, the model says valid %b tag %h data %h",
                             name, beat, east_valid, east_tag, east_data, expected[137:136],
                             expected[135:128], expected[127:0]));
            end
            beat++;
          end
        end
      end
      // model cycle c is scoreboard edge first_edge + c, and the core executes the access in
      // the cycle before it
      foreach (timed[i])
        aimed_access(timed[i], first_edge + longint'(timed[i][103:88]) - 1,
                     first_edge + longint'(timed[i][87:72]) - 1, first_edge + longint'(timed[i][71:56]) - 1,
                     {name, " stream"});
    join
    wait_quiet();
    foreach (checks[i])
      case_access(checks[i], {name, " check"});
    $display("vectors %s: %0d cycles, %0d beats, %0d accesses, %0d of them aimed", name, west.size(),
             east.size(), setup.size() + checks.size() + timed.size(), timed.size());
  endtask

  // The core executes a write at a fixed number of clk_core cycles from the address phase, which
  // depends only on where the hclk edge falls in the 60 ns that the two clocks take to line up
  // again. calibrate measures it for each of the three hclk edges there, so that a write
  // submitted at hclk edge n executes in the cycle of scoreboard edge aim_base[n % 3] + 5 n / 3.
  longint aim_base[3];
  bit calibrated = 0;

  function automatic longint bus_edge_index();
    return longint'($rtoi(($realtime - 1.0 - bus_phase) / bus_period + 0.5));
  endfunction

  function automatic longint aimed_edge(longint n);
    return aim_base[int'(n % 3)] + 5 * (n / 3);
  endfunction

  // whether some hclk edge from n on makes an access execute between the two edges
  function automatic bit reachable(longint low, longint high, longint n);
    for (longint k = n; aimed_edge(k) <= high + 5; k++)
      if (aimed_edge(k) >= low && aimed_edge(k) <= high)
        return 1;
    return 0;
  endfunction

  // input edge of the first valid sample seen east
  task automatic first_sample_edge(output longint edge_index);
    edge_index = -1;
    repeat (400) begin
      @(posedge core_clock);
      #1;
      if (east_clk === 1'b1 && east_valid !== 2'b00) begin
        edge_index = u_score.model.edge_count - 1 - LATENCY + (east_valid[0] === 1'b1 ? 0 : 1);
        return;
      end
    end
  endtask

  // A restart from each hclk edge of the 60 ns, twice, with a line start and a sample in every
  // cycle: the first line start with RUN at 1 is accepted, and its sample 0 leaves east. The
  // scoreboard stands aside meanwhile, and a core reset ends every trial.
  task automatic calibrate();
    if (core_period * 5.0 - bus_period * 3.0 > 0.001 || bus_period * 3.0 - core_period * 5.0 > 0.001) begin
      fail($sformatf("aimed writes need clk_core and hclk periods of 3 to 5 (%0.3f and %0.3f ns)",
                     core_period, bus_period));
      return;
    end
    random_offset();
    core_reset(300.0);
    bus_cycles(8);
    load_tables(0, 2);
    load_entry(0, 0, 2, 1, 0, 0, random32(), random32());
    u_score.model.blind = 1;
    for (int trial = 0; trial < 6; trial++) begin
      longint n;
      longint first;
      longint base;
      @(posedge bus_clock);
      while (int'(bus_edge_index() % 3) != trial % 3)
        @(posedge bus_clock);
      n = bus_edge_index();
      repeat (120) u_west.plan.push(1, 1);
      submit(1, CTRL, 32'd1);
      first_sample_edge(first);
      collect();
      if (first < 0) begin
        fail("calibration: no sample left east after a restart");
        base = 0;
      end else begin
        base = first - NOTICE - 1 - 5 * (n / 3);
      end
      if (trial < 3)
        aim_base[trial] = base;
      else if (aim_base[trial % 3] != base)
        fail($sformatf("calibration: a restart from hclk edge %0d executed %0d cycles away from the first",
                       n, base - aim_base[trial % 3]));
      u_west.plan.schedule.delete();
      core_reset(300.0);
      bus_cycles(8);
    end
    u_score.model.blind = 0;
    u_score.model.forget_run_tables();
    calibrated = 1;
    $display("restart: a write from hclk edge n executes in the cycle of clk_core edge %0d, %0d or %0d + 5 n / 3",
             aim_base[0], aim_base[1], aim_base[2]);
  endtask

  // the stream starts at the first edge of its clk_half phase from which every access can be
  // made inside its window
  task automatic start_aimed_stream(input string name, input logic [139:0] west[$], input logic [139:0] timed[$],
                                    input int phase, output longint first_edge);
    longint edge_index;
    bit fits;
    if (!calibrated)
      calibrate();
    edge_index = u_score.model.edge_count + 8;
    if ((edge_index - u_score.half_edge) % 2 != longint'(phase))
      edge_index++;
    fits = 0;
    for (int k = 0; k < 40 && !fits; k++) begin
      fits = 1;
      foreach (timed[i])
        if (!reachable(edge_index + longint'(timed[i][103:88]) - 1, edge_index + longint'(timed[i][71:56]) - 1,
                       bus_edge_index() + 1))
          fits = 0;
      if (!fits)
        edge_index += 2;
    end
    if (!fits)
      fail($sformatf("%s: no start of the stream lets every access meet its window", name));

    // pushed after the driver's last idle pop, so that the first cycle enters at edge_index
    while (u_west.edges < edge_index - 1) begin
      @(posedge core_clock);
      #(u_west.drive_delay + 1.0);
    end
    u_west.wait_slot = phase == 0 ? 0 : 1;
    foreach (west[i])
      u_west.plan.push_data(west[i][64], west[i][65], west[i][31:0], west[i][63:32]);
    while (u_west.wait_slot >= 0)
      @(posedge core_clock);
    first_edge = u_west.start_edge;
    if (first_edge != edge_index)
      fail($sformatf("%s: stream started at edge %0d, not %0d", name, first_edge, edge_index));
  endtask

  // an access that the core executes between two edges, as near the target as the bus allows
  task automatic aimed_access(input logic [139:0] line, input longint low, input longint target,
                              input longint high, input string where);
    request_t q;
    result_t r;
    longint n;
    longint chosen;
    longint distance;
    bit expect_error;
    bit is_write;
    logic [15:0] address;
    logic [31:0] data;
    expect_error = line[53];
    is_write = line[52];
    address = line[47:32];
    data = line[31:0];
    collect();
    @(posedge bus_clock);
    n = bus_edge_index();
    chosen = -1;
    distance = 0;
    for (longint k = n; aimed_edge(k) <= high; k++)
      if (aimed_edge(k) >= low && (chosen < 0 || (aimed_edge(k) > target ? aimed_edge(k) - target
                                                                          : target - aimed_edge(k)) < distance)) begin
        chosen = k;
        distance = aimed_edge(k) > target ? aimed_edge(k) - target : target - aimed_edge(k);
      end
    if (chosen < 0) begin
      fail($sformatf("%s: %s %h cannot execute between edges %0d and %0d (hclk edge %0d gives %0d)", where,
                     is_write ? "write" : "read", address, low, high, n, aimed_edge(n)));
      chosen = n;
    end
    while (bus_edge_index() < chosen)
      @(posedge bus_clock);
    void'(u_ahb.bus.submit(is_write, address, data, 3'd2, 2'd2, 1, 0));
    q = u_ahb.bus.outstanding.pop_front();
    if (is_write && address < 16'h0020)
      u_score.model.aim_write(q.id, aimed_edge(chosen), int'(address[4:2]), data);
    if (u_score.model.trace)
      $display("trace %0.1f ns: %s %h aimed at edge %0d, window %0d to %0d", $realtime,
               is_write ? "write" : "read", address, aimed_edge(chosen), low, high);
    while (!u_ahb.bus.done(q.id))
      @(posedge bus_clock);
    r = u_ahb.bus.take(q.id);
    u_score.model.judge(q, r);
    if (r.error != expect_error)
      fail($sformatf("%s: %s %h answered %s, the model says %s", where, is_write ? "write" : "read",
                     address, r.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    else if (!is_write && !r.error && r.read_data !== data)
      fail($sformatf("%s: read %h at edge %0d returned %h, the model says %h", where, address,
                     aimed_edge(chosen), r.read_data, data));
  endtask

  // restarts: the model's vectors, then one as early as the bus allows after a core reset
  task automatic run_restart();
    string cases[$];
    cases = '{"restart", "restart_near", "restart_flight"};
    calibrate();
    foreach (cases[i])
      run_case(cases[i]);
    restart_after_reset();
  endtask

  task automatic restart_after_reset();
    int refused;
    bit error;
    logic [31:0] data;
    load_tables(1, 3);
    load_entry(0, 1, 3, 2, 1, 0, random32(), random32());
    start(1);
    u_west.plan.lines_full_rate(3, 24, 0);
    core_cycles(random_range(10, 60));
    u_west.plan.schedule.delete();
    random_offset();
    core_reset(300.0 + real'(random_range(0, 200)));

    // the first transfer has its address phase in the first hclk cycle after the release, and
    // each one answered ERROR is made again at once
    refused = 0;
    do begin
      access(1, CTRL, 32'd1, error, data);
      if (error)
        refused++;
    end while (error && refused < 12);
    if (error)
      fail("restart after a core reset: every write of CTRL answered ERROR");
    check_registers();
    u_west.plan.lines_full_rate(2, 24, 0);
    u_west.plan.idle(5);
    u_west.plan.lines_full_rate(1, 24, 0);
    wait_quiet();
    check_registers();
    if (u_score.model.line_count != 3 || u_score.model.burst_count != 2 || u_score.model.out_line_count != 3)
      fail($sformatf("restart after a core reset: %0d lines, %0d bursts, %0d lines out",
                     u_score.model.line_count, u_score.model.burst_count, u_score.model.out_line_count));
    $display("restart: after a core reset, %0d writes of CTRL answered ERROR before the restart", refused);
  endtask

  // four-state check: control outputs known from the reset on
  task automatic run_xcheck();
    load_tables(0, 2);
    load_entry(0, 0, 2, 1, 0, 0, random32(), random32());
    start(1);
    u_west.plan.line(16, 0);
    wait_quiet();
    core_reset(300.0);
    bus_cycles(8);
    check_registers();
  endtask

  // control outputs after the first reset has acted
  always @(posedge bus_clock) begin
    if (u_east.check_unknown && ($isunknown(hreadyout) || $isunknown(hresp)))
      fail($sformatf("unknown hreadyout %b or hresp %b", hreadyout, hresp));
  end

endmodule
