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
  int settle_edges = 8;

  realtime last_rise = -1.0;
  realtime previous_rise = -1.0;
  realtime last_fall = -1.0;
  realtime reset_fall = -1.0e9;
  realtime reset_rise = -1.0e9;
  int reset_edges = 0;
  bit reset_seen_since_rise = 0;
  realtime change_times[$];

  // clk_core edges from a release of core_rst_n to the first clk_half edge
  int release_edges = 0;
  int releases_checked = 0;
  int releases_wrong = 0;
  bit counting_release = 0;
  realtime last_clk_edge = -1.0e9;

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
    reset_edges = 0;
    reset_seen_since_rise = 1;
    if (counting_release && !test_mode && armed)
      fail($sformatf("core_rst_n fell at %0.3f ns, before the first clk_half edge after its release at %0.3f ns",
                     reset_fall, reset_rise));
    counting_release = 0;
  end

  // A rise at the same instant as a clk_core edge is taken by the synchronizer at that edge,
  // because the design's clock passes its root mux after the port has changed. That edge is
  // then the first counted, whichever of these two blocks runs first.
  always @(posedge core_rst_n) begin
    reset_rise = $realtime;
    release_edges = last_clk_edge == $realtime ? 1 : 0;
    counting_release = 1;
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
      releases_checked++;
      if (release_edges != RELEASE_EDGES) begin
        releases_wrong++;
        fail($sformatf("first clk_half edge at clk_core edge %0d after the release of core_rst_n at %0.3f ns, expected %0d",
                       release_edges, reset_rise, RELEASE_EDGES));
      end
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
    last_clk_edge = $realtime;
    if (counting_release)
      release_edges++;
    if (!core_rst_n)
      reset_edges++;
    #1;
    // every change of the east outputs falls on an east_clk rise
    while (change_times.size() != 0) begin
      realtime t;
      t = change_times.pop_front();
      if (armed && !near(t, last_rise) && !near(t, previous_rise))
        fail($sformatf("east outputs changed at %0.3f ns, away from an east_clk rise", t));
    end
    // a fall in this very time step may not be recorded yet; the older fall then lies before the last rise.
    // The clear is counted in clk_core edges as well, since clk_core may stop while core_rst_n is low.
    if (armed && !core_rst_n && reset_fall > reset_rise && $realtime - reset_fall > settle
        && reset_edges >= settle_edges && !test_mode) begin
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
    if (uncleared_count != 0)
      fail($sformatf("east outputs not cleared at %0d clk_core edges of core reset", uncleared_count));
    if (unknown_count != 0)
      $display("east: control outputs unknown at %0d clk_core edges, the last at %0.1f ns (core_rst_n last rose at %0.1f ns)",
               unknown_count, unknown_last, reset_rise);

    // clk_half comes from scan_clk in test mode, so the release count holds in function mode only
    if (test_mode) begin
      $display("east: release count not checked in test mode");
    end else begin
      if (counting_release)
        fail($sformatf("no clk_half edge after the release of core_rst_n at %0.3f ns", reset_rise));
      if (releases_checked == 0)
        fail("no release of core_rst_n was checked");
      $display("east: %0d releases, %0d with the first clk_half edge at clk_core edge %0d", releases_checked,
               releases_checked - releases_wrong, RELEASE_EDGES);
    end
  endfunction

endmodule
