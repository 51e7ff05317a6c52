package bsync_fifo_tb_pkg;

  class Random;
    static longint unsigned state = 64'h9E3779B97F4A7C15;
    static realtime window = 6.0;
    static int late = 0;
    static int reset_lag = 0;
    static int errors = 0;

    static function void seed(int unsigned value);
      state = 64'h9E3779B97F4A7C15 ^ (longint'(value) * 64'hBF58476D1CE4E5B9);
      repeat (4) void'(next());
    endfunction

    static function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    static function int range(int low, int high);
      return low + int'(longint'(next()) % longint'(high - low + 1));
    endfunction

    static function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("TB ERROR %0.1f ns: %s", $realtime, message);
    endfunction
  endclass

  // one direction of traffic: what was pushed and when, and what came out
  class Channel;
    string name;
    int width;
    realtime push_time[int];
    logic [63:0] push_word[int];
    int next_push = 0;
    int last_pop = -1;
    int pops = 0;
    int lost = 0;
    realtime reset_start[$];
    realtime reset_end[$];

    function new(string name, int width);
      this.name = name;
      this.width = width;
    endfunction

    function logic [63:0] word_of(int number);
      logic [63:0] mixed;
      mixed = {32'(number) * 32'h9E37_79B1, 32'(number)};
      return mixed & ((64'd1 << width) - 1);
    endfunction

    // the word for the next push, logged once the fifo has taken it
    function logic [63:0] prepare();
      return word_of(next_push);
    endfunction

    function void commit();
      push_time[next_push] = $realtime;
      push_word[next_push] = word_of(next_push);
      next_push++;
    endfunction

    function void reset_begin();
      reset_start.push_back($realtime);
    endfunction

    function void reset_done();
      reset_end.push_back($realtime);
    endfunction

    // a word may leave only if no reset ended between its push and now
    function void pop(logic [63:0] data);
      int number;
      number = int'(data[15:0]);
      if (width > 16) begin
        number = -1;
        for (int s = next_push - 1; s >= 0; s--)
          if (push_word[s] == data) begin
            number = s;
            break;
          end
      end
      pops++;
      if (number < 0 || !push_word.exists(number) || push_word[number] != data) begin
        Random::fail($sformatf("%s: popped %h, which was never pushed (last popped %0d, next %0d)",
                               name, data, last_pop, next_push));
        return;
      end
      if (number <= last_pop)
        Random::fail($sformatf("%s: word %0d popped again or out of order after %0d", name, number, last_pop));
      foreach (reset_end[i])
        if (push_time[number] < reset_end[i] && reset_end[i] < $realtime)
          Random::fail($sformatf("%s: word %0d pushed at %0.1f ns left after the reset that ended at %0.1f ns",
                                 name, number, push_time[number], reset_end[i]));
      lost += number - last_pop - 1;
      last_pop = number;
    endfunction

    // every word pushed after the last reset has left
    function void finish();
      realtime last_reset;
      last_reset = reset_end.size() != 0 ? reset_end[reset_end.size() - 1] : -1.0;
      for (int s = last_pop + 1; s < next_push; s++)
        if (push_time[s] > last_reset)
          Random::fail($sformatf("%s: word %0d pushed at %0.1f ns never left", name, s, push_time[s]));
      $display("%s: %0d pushed, %0d popped, %0d lost to %0d resets", name, next_push, pops,
               lost + next_push - 1 - last_pop, reset_start.size());
    endfunction
  endclass

endpackage

module bsync_cdc_fifo_tb;
  import bsync_fifo_tb_pkg::*;

  real core_period = 0.0;
  real bus_period = 20.0;
  real bus_phase = 0.0;
  bit bus_phase_drawn = 0;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_reset = 1'b1;

  // command fifo: hclk to clk_core; response fifo: clk_core to hclk, wired as in the block
  logic        cmd_push;
  logic [46:0] cmd_write_data;
  logic        cmd_full;
  logic        cmd_write_seen;
  logic        cmd_pop;
  logic        cmd_empty;
  logic [46:0] cmd_read_data;
  logic        cmd_read_seen;
  logic        rsp_push;
  logic [32:0] rsp_write_data;
  logic        rsp_full;
  logic        rsp_write_seen;
  logic        rsp_pop;
  logic        rsp_empty;
  logic [32:0] rsp_read_data;
  logic        rsp_read_seen;

  bsync_cdc_fifo #(
    .WIDTH (47)
  ) u_cmd_fifo (
    .write_clk             (hclk),
    .write_arst_n          (hresetn),
    .write_srst            (1'b0),
    .write_peer_rst        (core_reset),
    .write_peer_arst_n     (core_rst_n),
    .push                  (cmd_push_gated),
    .write_data            (cmd_write_data),
    .full                  (cmd_full),
    .write_peer_reset_seen (cmd_write_seen),
    .read_clk              (clk_core),
    .read_arst_n           (1'b1),
    .read_srst             (core_reset),
    .read_peer_rst         (~hresetn),
    .read_peer_arst_n      (1'b1),
    .pop                   (cmd_pop_gated),
    .empty                 (cmd_empty),
    .read_data             (cmd_read_data),
    .read_peer_reset_seen  (cmd_read_seen)
  );

  bsync_cdc_fifo #(
    .WIDTH (33)
  ) u_rsp_fifo (
    .write_clk             (clk_core),
    .write_arst_n          (1'b1),
    .write_srst            (core_reset),
    .write_peer_rst        (~hresetn),
    .write_peer_arst_n     (1'b1),
    .push                  (rsp_push_gated),
    .write_data            (rsp_write_data),
    .full                  (rsp_full),
    .write_peer_reset_seen (rsp_write_seen),
    .read_clk              (hclk),
    .read_arst_n           (hresetn),
    .read_srst             (1'b0),
    .read_peer_rst         (core_reset),
    .read_peer_arst_n      (core_rst_n),
    .pop                   (rsp_pop_gated),
    .empty                 (rsp_empty),
    .read_data             (rsp_read_data),
    .read_peer_reset_seen  (rsp_read_seen)
  );

  // a side in its own reset neither pushes nor pops
  logic cmd_push_gated;
  logic rsp_pop_gated;
  logic cmd_pop_gated;
  logic rsp_push_gated;
  assign cmd_push_gated = cmd_push & hresetn;
  assign rsp_pop_gated = rsp_pop & hresetn;
  assign cmd_pop_gated = cmd_pop & ~core_reset;
  assign rsp_push_gated = rsp_push & ~core_reset;

  Channel commands = new("commands", 47);
  Channel responses = new("responses", 33);
  int push_percent = 60;
  int pop_percent = 60;
  bit traffic = 1;

  // fifo outputs as they stand at the coming edge
  logic cmd_full_seen = 1'b1;
  logic cmd_write_seen_seen = 1'b1;
  logic rsp_write_seen_seen = 1'b1;
  logic rsp_empty_seen = 1'b1;
  logic [32:0] rsp_read_data_seen;
  logic cmd_empty_seen = 1'b1;
  logic [46:0] cmd_read_data_seen;
  logic rsp_full_seen = 1'b1;

  always @(negedge hclk) begin
    cmd_full_seen = cmd_full;
    cmd_write_seen_seen = cmd_write_seen;
    rsp_empty_seen = rsp_empty;
    rsp_read_data_seen = rsp_read_data;
  end

  always @(negedge clk_core) begin
    cmd_empty_seen = cmd_empty;
    cmd_read_data_seen = cmd_read_data;
    rsp_full_seen = rsp_full;
    rsp_write_seen_seen = rsp_write_seen;
  end

  initial begin
    cmd_push = 1'b0;
    rsp_pop = 1'b0;
    cmd_pop = 1'b0;
    rsp_push = 1'b0;
    cmd_write_data = '0;
    rsp_write_data = '0;
  end

  // hclk side: push commands, pop responses
  always @(posedge hclk) begin
    if (hresetn) begin
      // a push while the peer reset is seen is dropped by design
      if (cmd_push && !cmd_full_seen && !cmd_write_seen_seen)
        commands.commit();
      if (rsp_pop && !rsp_empty_seen)
        responses.pop(64'(rsp_read_data_seen));
    end
    #1;
    cmd_push = 1'b0;
    rsp_pop = 1'b0;
    if (hresetn && traffic && !cmd_full && Random::range(0, 99) < push_percent) begin
      cmd_write_data = 47'(commands.prepare());
      cmd_push = 1'b1;
    end
    if (hresetn && !rsp_empty && Random::range(0, 99) < pop_percent)
      rsp_pop = 1'b1;
  end

  // clk_core side: pop commands, push responses
  always @(posedge clk_core) begin
    if (!core_reset) begin
      if (cmd_pop && !cmd_empty_seen)
        commands.pop(64'(cmd_read_data_seen));
      if (rsp_push && !rsp_full_seen && !rsp_write_seen_seen)
        responses.commit();
    end
    #1;
    cmd_pop = 1'b0;
    rsp_push = 1'b0;
    if (!core_reset && !cmd_empty && Random::range(0, 99) < pop_percent)
      cmd_pop = 1'b1;
    if (!core_reset && traffic && !rsp_full && Random::range(0, 99) < push_percent) begin
      rsp_write_data = 33'(responses.prepare());
      rsp_push = 1'b1;
    end
  end

  initial begin
    #1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The generator waits for the seeded draw of bus_phase, which the run's process makes at time
  // 0, so that the start does not depend on which process runs first.
  initial begin
    wait (bus_phase_drawn);
    #(1.0 + core_period / 2.0 + bus_phase);
    $display("fifo: first hclk edge at %0.3f ns, %0.3f ns after a clk_core edge", $realtime, bus_phase);
    forever begin
      hclk = ~hclk;
      #(bus_period / 2.0);
    end
  end

  // resets: hresetn asserted at any time and released on an hclk edge. core_rst_n, the raw core
  // reset that clears the hclk sides' synchronizers of it, falls at any time and rises 1 ns after
  // a clk_core edge, and core_reset follows it by two clk_core edges both ways, as in the block.
  task automatic bus_reset(input realtime length);
    commands.reset_begin();
    responses.reset_begin();
    hresetn = 1'b0;
    #(length);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    commands.reset_done();
    responses.reset_done();
  endtask

  task automatic core_reset_cycles(input int cycles);
    commands.reset_begin();
    responses.reset_begin();
    core_rst_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #1;
    core_reset = 1'b1;
    repeat (cycles - 2) @(posedge clk_core);
    #1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #1;
    core_reset = 1'b0;
    commands.reset_done();
    responses.reset_done();
  endtask

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_lag=%d", Random::reset_lag));
    void'($value$plusargs("period_ns=%f", core_period));
    Random::seed(seed);
    bus_period = 20.0 + real'(Random::range(-20, 20)) / 10.0;
    bus_phase = core_period * real'(Random::range(0, 99)) / 100.0;
    bus_phase_drawn = 1;
    $display("fifo: seed %0d clk_core %0.2f ns hclk %0.2f ns", seed, core_period, bus_period);

    // Each side drives 1 ns after a rising edge and samples at the falling edge, so a clk_core
    // period of 2 ns or less, or none, stops the run before clk_core starts at 1 ns.
    if (core_period <= 2.0) begin
      Random::fail($sformatf("clk_core period %0.2f ns, more than 2 ns needed (+period_ns)", core_period));
      $display("BENCH FAIL");
      $finish;
    end

    commands.reset_begin();
    responses.reset_begin();
    #400;
    core_rst_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #1;
    core_reset = 1'b0;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    commands.reset_done();
    responses.reset_done();

    repeat (120) begin
      #(real'(Random::range(0, 3000)) + real'(Random::range(0, 99)) / 10.0);
      push_percent = Random::range(10, 100);
      pop_percent = Random::range(10, 100);
      case (Random::range(0, 2))
        0: bus_reset(300.0 + real'(Random::range(0, 200)));
        1: core_reset_cycles(25 + Random::range(0, 20));
        default: fork
          bus_reset(300.0 + real'(Random::range(0, 200)));
          begin
            #(real'(Random::range(0, 400)));
            core_reset_cycles(25 + Random::range(0, 20));
          end
        join
      endcase
    end

    // drain
    traffic = 0;
    pop_percent = 100;
    #3000;
    commands.finish();
    responses.finish();
    $display("synchronizer bits taken late: %0d", Random::late);
    if (Random::late == 0)
      Random::fail("the synchronizer stand-in never delayed a bit");
    if (Random::errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    Random::fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
