// workload bench with activity recording
module bsync_activity;
  bsync_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_file=%s", file) || to_ns <= from_ns) begin
      $display("bsync_activity: +activity_from_ns, +activity_to_ns (later) and +activity_file are needed");
      $fatal(1);
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    $display("ACTIVITY from_ns %0.0f", $realtime);
    #(to_ns - from_ns);
    $dumpflush;
    $display("ACTIVITY to_ns %0.0f", $realtime);
    // this ends the run before the bench's own checks, so the verdict comes from a plain run
    $finish;
  end
endmodule
