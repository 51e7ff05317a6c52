module bsync_tb_sram_clock (
  input logic clk0,
  input logic csb0,
  input logic clk1
);

  // The bench is named upwards by its module name, not from $root, because the activity run
  // places it under a wrapper of its own.
  realtime last_edge = 0.0;
  bit last_selected = 0;
  bit last_shift = 0;
  bit last_unknown = 0;
  bit selected;
  bit closing;
  bit shift;
  bit unknown;

  function automatic realtime period();
    return bsync_tb.test_mode ? bsync_tb.scan_period : bsync_tb.core_period;
  endfunction

  function automatic bit one_period_after(realtime from);
    realtime gap = $realtime - from - period();
    return gap < 0.001 && gap > -0.001;
  endfunction

  always @(posedge clk1) begin
    $error("%m: clk1 rises at %0.3f ns", $realtime);
  end

  // csb0 is sampled at the edge as the macro samples it. Until the bench arms its monitors, in
  // the power-up reset, the chip selects can still be unknown, so no access is taken from then.
  // In four-state runs an edge with clk0 or csb0 unknown, and the edge after it, are not judged,
  // because every value they could take gives a valid pattern through the gate.
  always @(posedge clk0) begin
    selected = csb0 === 1'b0;
    closing = last_selected && one_period_after(last_edge);
    shift = bsync_tb.scan_en !== 1'b0 || last_shift;
    unknown = clk0 !== 1'b1 || $isunknown(csb0);

    if (bsync_tb.u_east.armed && !shift && !unknown && !last_unknown) begin
      if (last_selected && !closing)
        $error("%m: clk0 edge %0.3f ns after an access, one period expected", $realtime - last_edge);
      else if (!selected && !closing)
        $error("%m: clk0 edge at %0.3f ns without an access in this cycle or the one before", $realtime);
    end

    last_edge = $realtime;
    last_selected = selected && !unknown && bsync_tb.u_east.armed;
    last_shift = bsync_tb.scan_en !== 1'b0;
    last_unknown = unknown;
    if (last_selected)
      fork
        expect_edge($realtime);
      join_none
  end

  task automatic expect_edge(realtime access);
    #(1.5 * period());
    if (bsync_tb.scan_en === 1'b0 && last_edge == access)
      $error("%m: no clk0 edge one period after the access at %0.3f ns", access);
  endtask

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 bsync_tb_sram_clock u_clock_check (.clk0(clk0), .csb0(csb0), .clk1(clk1));
bind sky130_sram_2kbyte_1rw1r_32x512_8 bsync_tb_sram_clock u_clock_check (.clk0(clk0), .csb0(csb0), .clk1(clk1));
