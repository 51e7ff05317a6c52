module bsync_scan_tb;
  localparam int CHAINS = 8;
  localparam int SHOWN_ERRORS = 5;

  logic scan_clk = 1'b1;
  logic [7:0] scan_in = '0;

  wire         east_clk;
  wire [127:0] east_data;
  wire [1:0]   east_valid;
  wire [7:0]   east_tag;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire [7:0]   scan_out;

  // shift mode: scan_clk on every tree, resets released
  bsync dut (
    .clk_core        (1'b0),
    .hclk            (1'b0),
    .scan_clk        (scan_clk),
    .core_rst_n      (1'b1),
    .hresetn         (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .west_valid      (1'b0),
    .west_line_start (1'b0),
    .west_data_h     (32'd0),
    .west_data_v     (32'd0),
    .east_clk        (east_clk),
    .east_data       (east_data),
    .east_valid      (east_valid),
    .east_tag        (east_tag),
    .hsel            (1'b0),
    .haddr           (16'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd0),
    .hburst          (3'd0),
    .hprot           (4'd0),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata)
  );

  always #25 scan_clk = ~scan_clk;

  int length[CHAINS];
  int longest = 0;
  int shortest = 0;
  int cycles;
  int errors = 0;
  bit sent[];
  logic seen[];

  function automatic void fail(string message);
    errors++;
    $display("TB ERROR %s", message);
  endfunction

  // per-chain xorshift streams, so that crossed chains do not match
  function automatic void make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain * cycles + cycle] = state[16];
      end
    end
  endfunction

  function automatic bit follows(int chain, int delay);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain * cycles + cycle] !== sent[chain * cycles + cycle - delay])
        return 0;
    return 1;
  endfunction

  // the delay at which the whole tail of the output follows the input, or -1
  function automatic int delay_found(int chain);
    for (int delay = 0; delay + longest <= cycles; delay++)
      if (follows(chain, delay))
        return delay;
    return -1;
  endfunction

  task automatic judge(int chain);
    int wrong = 0;
    int unknown = 0;
    int found;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      logic observed = seen[chain * cycles + cycle];
      bit expected = sent[chain * cycles + cycle - length[chain]];
      if (observed !== expected) begin
        wrong++;
        if ($isunknown(observed))
          unknown++;
        if (wrong <= SHOWN_ERRORS)
          fail($sformatf("chain %0d: scan_out cycle %0d is %b, scan_in cycle %0d was %0b", chain, cycle,
                         observed, cycle - length[chain], expected));
      end
    end
    if (wrong == 0) begin
      $display("chain %0d: %0d flops, pattern of %0d bits seen after %0d cycles", chain, length[chain],
               cycles - length[chain], length[chain]);
      return;
    end

    found = delay_found(chain);
    if (found < 0)
      fail($sformatf("chain %0d: %0d of %0d bits wrong (%0d unknown), the pattern leaves at no delay",
                     chain, wrong, cycles - length[chain], unknown));
    else
      fail($sformatf("chain %0d: %0d of %0d bits wrong (%0d unknown), the pattern leaves after %0d cycles instead of %0d",
                     chain, wrong, cycles - length[chain], unknown, found, length[chain]));
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      given = 0;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), given) || given < 1) begin
        $display("TB ERROR: no length for chain %0d (+chain%0d_length=N)", chain, chain);
        $display("BENCH FAIL");
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest)
        longest = length[chain];
      if (shortest == 0 || length[chain] < shortest)
        shortest = length[chain];
    end

    // every output is compared over at least twice the longest chain
    cycles = 3 * longest;
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];
    make_pattern();
    $display("shifting %0d cycles into chains of %0d to %0d flops", cycles, shortest, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain * cycles + cycle] = scan_out[chain];
        scan_in[chain] = sent[chain * cycles + cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);

    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end
endmodule
