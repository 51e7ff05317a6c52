module bsync_tb_east (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         east_clk,
  input  logic [127:0] east_data,
  input  logic [1:0]   east_valid,
  input  logic [7:0]   east_tag
);
  import bsync_tb_pkg::*;

  realtime phase_length = 12.0;
  realtime settle = 96.0;

  realtime last_rise = -1.0;
  realtime previous_rise = -1.0;
  realtime last_fall = -1.0;
  realtime reset_fall = -1.0e9;
  realtime reset_rise = -1.0e9;
  bit reset_seen_since_rise = 0;
  realtime change_times[$];

  // first clk_half edge after a release, counted in clk_core edges
  int release_edges = -1;
  int release_counts[$];
  bit counting_release = 0;

  bit armed = 0;
  int rises = 0;
  int short_phases = 0;
  bit check_unknown = 0;
  int unknown_count = 0;
  int uncleared_count = 0;
  realtime unknown_last = 0;
  realtime unknown_from = 0;

  function automatic bit near(realtime a, realtime b);
    return (a - b) < 0.01 && (b - a) < 0.01;
  endfunction

  always @(negedge core_rst_n) begin
    reset_fall = $realtime;
    reset_seen_since_rise = 1;
  end

  // a release within a quarter nanosecond of a clk_core edge may be taken on either side of it
  realtime last_clk_edge = -1.0e9;
  bit release_near_edge = 0;

  always @(posedge core_rst_n) begin
    reset_rise = $realtime;
    release_edges = 0;
    counting_release = 1;
    release_near_edge = $realtime - last_clk_edge < 0.25;
  end

  always @(posedge east_clk) begin
    realtime low;
    rises++;
    if (last_fall >= 0 && !test_mode && armed) begin
      low = $realtime - last_fall;
      if (low < phase_length - 0.01) begin
        short_phases++;
        fail($sformatf("east_clk low for %0.3f ns", low));
      end else if (!reset_seen_since_rise && !near(low, phase_length)) begin
        fail($sformatf("east_clk low for %0.3f ns with no core reset", low));
      end
    end
    if (counting_release && !test_mode && armed) begin
      counting_release = 0;
      if (!release_near_edge)
        release_counts.push_back(release_edges);
    end
    previous_rise = last_rise;
    last_rise = $realtime;
    reset_seen_since_rise = !core_rst_n;
  end

  always @(negedge east_clk) begin
    realtime high;
    last_fall = $realtime;
    if (last_rise >= 0 && !test_mode && armed) begin
      high = $realtime - last_rise;
      if (!near(high, phase_length)) begin
        short_phases++;
        fail($sformatf("east_clk high for %0.3f ns", high));
      end
    end
  end

  always @(east_data or east_valid or east_tag)
    change_times.push_back($realtime);

  always @(posedge clk) begin
    if (counting_release && release_edges == 0 && $realtime - reset_rise < 0.25)
      release_near_edge = 1;
    last_clk_edge = $realtime;
    if (counting_release)
      release_edges++;
    #1;
    // every change of the east outputs falls on an east_clk rise
    while (change_times.size() != 0) begin
      realtime t;
      t = change_times.pop_front();
      if (armed && !near(t, last_rise) && !near(t, previous_rise))
        fail($sformatf("east outputs changed at %0.3f ns, away from an east_clk rise", t));
    end
    // a fall in this very time step may not be recorded yet; the older fall then lies before the last rise
    if (armed && !core_rst_n && reset_fall > reset_rise && $realtime - reset_fall > settle && !test_mode) begin
      if (east_clk !== 1'b0 || east_valid !== '0 || east_tag !== '0 || east_data !== '0) begin
        if (uncleared_count == 0)
          fail($sformatf("east outputs not cleared in core reset: clk %b valid %b tag %h", east_clk, east_valid, east_tag));
        uncleared_count++;
      end
    end
    if (check_unknown && $realtime >= unknown_from) begin
      if ($isunknown(east_clk) || $isunknown(east_valid) || $isunknown(east_tag)) begin
        if (unknown_count == 0)
          fail($sformatf("unknown east control output: clk %b valid %b tag %b", east_clk, east_valid, east_tag));
        unknown_count++;
        unknown_last = $realtime;
      end
    end
  end

  function automatic void report();
    int distinct[$];
    if (uncleared_count != 0)
      fail($sformatf("east outputs not cleared at %0d clk_core edges of core reset", uncleared_count));
    if (unknown_count != 0)
      $display("east: control outputs unknown at %0d clk_core edges, the last at %0.1f ns (core_rst_n last rose at %0.1f ns)",
               unknown_count, unknown_last, reset_rise);
    distinct = release_counts.unique();
    if (distinct.size() > 1)
      fail($sformatf("first clk_half edge after release moves: %p clk_core edges", distinct));
    if (release_counts.size() != 0)
      $display("east: %0d releases, first clk_half edge %p clk_core edges after core_rst_n rises",
               release_counts.size(), distinct);
  endfunction

endmodule
