module bsync_tb_drift (
  input logic       clk_core,
  input logic       hclk,
  input logic [2:0] command_pointer,
  input logic [2:0] response_sample
);

  class Clock;
    string name;
    int edges = 0;
    realtime first = 0.0;
    realtime last = 0.0;
    realtime shortest = 0.0;
    realtime longest = 0.0;

    function new(string name);
      this.name = name;
    endfunction

    function void rise();
      realtime period;
      if (edges != 0) begin
        period = $realtime - last;
        if (edges == 1 || period < shortest)
          shortest = period;
        if (edges == 1 || period > longest)
          longest = period;
      end else begin
        first = $realtime;
      end
      last = $realtime;
      edges++;
    endfunction

    function real mean();
      return edges > 1 ? (last - first) / real'(edges - 1) : 0.0;
    endfunction

    function void report();
      $display("drift: %s %0d rising edges, period %0.4f ns, shortest %0.4f ns, longest %0.4f ns",
               name, edges, mean(), shortest, longest);
    endfunction
  endclass

  // offsets in fs of the hclk edges of one crossing from the clk_core edge before them
  class Crossing;
    string name;
    longint offsets[$];

    function new(string name);
      this.name = name;
    endfunction

    function void report(real core_period, int bin_count);
      int counts[] = new[bin_count];
      int used = 0;
      string line = "";
      longint period = longint'(core_period * 1.0e6);
      foreach (offsets[i]) begin
        int bin;
        if (period <= 0)
          break;
        bin = int'(offsets[i] * bin_count / period);
        if (bin >= bin_count)
          bin = bin_count - 1;
        counts[bin]++;
      end
      foreach (counts[i]) begin
        if (counts[i] != 0)
          used++;
        line = {line, $sformatf(" %0d", counts[i])};
      end
      $display("drift: %s %0d hclk edges, %0d of %0d phase bins of clk_core used:%s", name, offsets.size(),
               used, bin_count, line);
    endfunction
  endclass

  Clock core = new("clk_core");
  Clock bus = new("hclk");
  Crossing commands = new("commands");
  Crossing responses = new("responses");
  int bin_count = 20;

  initial
    void'($value$plusargs("drift_bins=%d", bin_count));

  always @(posedge clk_core)
    core.rise();

  always @(posedge hclk)
    bus.rise();

  // A pointer register changes in the update region of its clock edge, after both clock
  // processes of that instant have run, so an edge shared with clk_core reads as offset 0.
  function automatic bit at_hclk_edge();
    return bus.edges != 0 && bus.last == $realtime && core.edges != 0;
  endfunction

  // Offsets are binned in whole femtoseconds, the bench's precision, because a difference of two
  // times in ns late in a run carries a rounding error that moves an offset on a bin boundary.
  function automatic longint core_offset();
    return longint'(($realtime - core.last) * 1.0e6);
  endfunction

  always @(command_pointer)
    if (at_hclk_edge())
      commands.offsets.push_back(core_offset());

  always @(response_sample)
    if (at_hclk_edge())
      responses.offsets.push_back(core_offset());

  final begin
    core.report();
    bus.report();
    commands.report(core.mean(), bin_count);
    responses.report(core.mean(), bin_count);
  end

endmodule

// The command FIFO's write pointer steps at the hclk edge that pushes a transfer into clk_core's
// domain, and the first stage of the response FIFO's write pointer synchronizer takes each
// response at the first hclk edge after clk_core wrote it.
bind bsync_tb bsync_tb_drift u_drift (
  .clk_core        (clk_core),
  .hclk            (hclk),
  .command_pointer (dut.u_cmd_fifo.write_pointer_gray),
  .response_sample (dut.u_rsp_fifo.u_sync_write_pointer.stage1)
);
