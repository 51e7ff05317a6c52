diff --git a/tb/README.rst b/tb/README.rst
index bd6a7d3..c0c087e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,6 +46,11 @@ value they held between the address phase of the read and its response (with six
 clk_core cycles of margin), and the run tables are compared only when no line is
 open or pending.
 
+A restart (CTRL written with RUN at 1 while RUN is 0) clears the scoreboard's
+LINE_COUNT and BURST_COUNT where it takes effect, and its OUT_LINE_COUNT at the
+first clk_half edge from the next clk_core edge on. A line whose first sample
+leaves at that edge is not counted.
+
 Resets
 ~~~~~~
 
@@ -130,17 +135,50 @@ plusargs                  time     coverage
                                    samples must leave east in order (a beat may repeat)
 ``+test=vectors``         1.7 s    the reference model's scenarios in ``tests/cases`` (workload, gaps,
                                    corners): every access and every bit of every beat
-``+test=lines``           0.2 s    another seed of the run of the same name
+``+test=lines,restart``   0.4 s    another seed of the lines run, then the restart test below
 ``+seed=11``
-``+test=reset_length``    1.0 s    another seed of the run of the same name
-``+seed=12``
+``+test=reset_length,``   1.1 s    another seed of the reset_length run, then the restart test below
+``restart +seed=12``
 ========================  =======  ====================================================================
 
-The twelve runs take about 7 s together. The reset runs also load one word
+A run may name several tests, separated by commas; they follow one another
+after one power-up. The restart test measures when the core executes a write
+(section below), plays the model's scenarios ``restart``, ``restart_near`` and
+``restart_flight`` with their writes and reads made during the stream, and then
+restarts as early as the bus allows after a core reset. It runs twice, so that
+the hclk edges fall at two other points of the clk_core period. The twelve runs
+take about 7 s together. The reset runs also load one word
 four times before each reset, so that every slot of the command FIFO holds a
 load of it, and read it back afterwards without writing it again: a slot
 executed again after the reset would take the word back to an older value.
 
+Aimed writes
+~~~~~~~~~~~~
+
+The model's restart scenarios need writes that the core executes in a given
+cycle, which the ports do not show. From an idle bus the number of clk_core
+cycles from a transfer's address phase to its execution depends only on where
+the hclk edge falls against clk_core, and the two clocks line up again every
+60 ns (3 hclk and 5 clk_core periods). The restart test measures it for each of
+those three hclk edges, twice: a restart is submitted at a known hclk edge with a
+line start and a valid sample in every clk_core cycle, the first line start with
+RUN at 1 is accepted, and its sample 0 leaves east 8 cycles later. The
+scoreboard stands aside during these trials, and a core reset ends each one.
+The two measurements of each edge must agree.
+
+An access during a scenario's stream then goes out at the hclk edge whose
+execution cycle lies in the access's window and is nearest its nominal cycle
+(tests/cases/README.rst), and the scoreboard applies a write in that cycle
+rather than at its response. The stream starts at the first edge of its
+clk_half phase from which every window can be met. The run fails if an access
+cannot meet its window, and a wrong measurement shows up as beats or reads that
+differ from the model's. This requires clk_core and hclk periods in the ratio
+3 to 5, which the sign-off's 12 ns and the bench's 20 ns are.
+
+The vectors are read from the ``tests/cases`` folder of the tree that holds
+``tb/bsync_tb.sv``, so that a patched copy of the sources reads its own, and
+from the project's ``tests/cases`` when the bench was compiled from elsewhere.
+
 Other plusargs: ``+seed=N``, ``+period_ns=X`` (clk_core, 12 by default),
 ``+hclk_ns=X`` (20), ``+watchdog_us=X`` and ``+trace``, which prints the
 scoreboard's line starts, register writes and resets.
@@ -183,5 +221,18 @@ its logical outcome. The function in test mode is judged by order only, because
 the specification does not define beats when scan_clk drives clk_half, and
 OUT_LINE_COUNT is not compared there. A start-table load that races a reseed
 read is not run, and the flag set and W1C write in the same cycle is not
-aimed at. Register writes that race line starts are kept apart, since their
-execution cycle is not visible at the ports.
+aimed at. Register writes that race line starts are kept apart outside the
+restart test, since their execution cycle is not visible at the ports.
+
+A restart cannot execute in the cycle that counts an accepted line start or a
+begun burst. That needs the line start accepted in cycle W-1 with RUN at 1 and
+RUN at 0 in cycle W, so RUN would have to be cleared by one write and set by the
+next in consecutive cycles, while the subordinate holds each transfer until its
+response has returned (23 clk_core cycles between the two writes of
+``restart_near`` in both restart runs). The nearest case is run instead: the line start in the last
+cycle with RUN at 1, cleared by the restart that follows as soon as the bus
+allows. The priority of the clear over a count at the same edge is therefore
+checked for OUT_LINE_COUNT only, and for the other two counters in the model's
+own tests. The restart after a core reset is judged by the scoreboard with the
+write applied at its response, so the west port stays idle until the restart has
+been answered.
diff --git a/tb/bsync_tb.sv b/tb/bsync_tb.sv
index dc02e8d..df21d31 100644
--- a/tb/bsync_tb.sv
+++ b/tb/bsync_tb.sv
@@ -338,9 +338,30 @@ module bsync_tb;
   // runs
 
   string test_name = "workload";
+  string tests[$];
   int unsigned seed = 1;
   real watchdog_us = 0;
 
+  // +test=a,b runs a, then b, after one power-up
+  function automatic void split_tests();
+    int from;
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+  endfunction
+
+  function automatic real test_watchdog_us(string name);
+    case (name)
+      "workload": return 2000.0;
+      "vectors": return 2500.0;
+      "ahb", "reset_length", "core_reset", "long_burst": return 1200.0;
+      default: return 400.0;
+    endcase
+  endfunction
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -349,32 +370,31 @@ module bsync_tb;
     Bench::seed(seed);
     u_score.model.trace = $test$plusargs("trace");
     bus_phase = 0.5 + real'(random_range(0, 180)) / 10.0;
+    split_tests();
     if (test_name == "test_mode")
       test_mode = 1'b1;
-    case (test_name)
-      "workload": watchdog_us = 2000.0;
-      "vectors": watchdog_us = 2500.0;
-      "ahb", "reset_length", "core_reset", "long_burst": watchdog_us = 1200.0;
-      default: watchdog_us = 400.0;
-    endcase
+    foreach (tests[i])
+      watchdog_us += test_watchdog_us(tests[i]);
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
     $display("bsync_tb: test %s seed %0d clk_core %0.2f ns hclk %0.2f ns", test_name, seed, core_period, bus_period);
 
     power_up();
-    case (test_name)
-      "workload": run_workload();
-      "sequence": run_sequence();
-      "long_burst": run_long_burst();
-      "lines": run_lines();
-      "ahb": run_ahb();
-      "core_reset": run_core_reset();
-      "bus_reset": run_bus_reset();
-      "reset_length": run_reset_length();
-      "test_mode": run_test_mode();
-      "vectors": run_vectors();
-      "xcheck": run_xcheck();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i])
+      case (tests[i])
+        "workload": run_workload();
+        "sequence": run_sequence();
+        "long_burst": run_long_burst();
+        "lines": run_lines();
+        "ahb": run_ahb();
+        "core_reset": run_core_reset();
+        "bus_reset": run_bus_reset();
+        "reset_length": run_reset_length();
+        "test_mode": run_test_mode();
+        "vectors": run_vectors();
+        "restart": run_restart();
+        "xcheck": run_xcheck();
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
     finish();
   end
 
@@ -1164,23 +1184,50 @@ module bsync_tb;
       fail($sformatf("%s: read %h returned %h, the model says %h", where, address, read_data, data));
   endtask
 
+  // The vectors lie in the tests/cases of the tree that holds this file, so that a patched copy
+  // of the sources reads its own. A bench compiled from elsewhere reads them from the project.
+  function automatic string cases_folder(string name);
+    string file;
+    string tail;
+    string folder;
+    int fd;
+    file = `__FILE__;
+    tail = "tb/bsync_tb.sv";
+    folder = "tests/cases/";
+    if (file.len() > tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail) begin
+      folder = {file.substr(0, file.len() - tail.len() - 1), folder};
+      fd = $fopen({folder, name, "_sizes.hex"}, "r");
+      if (fd == 0)
+        folder = "tests/cases/";
+      else
+        $fclose(fd);
+    end
+    return folder;
+  endfunction
+
   task automatic run_case(input string name);
+    string folder;
     logic [139:0] sizes[$];
     logic [139:0] setup[$];
     logic [139:0] west[$];
     logic [139:0] east[$];
     logic [139:0] checks[$];
+    logic [139:0] timed[$];
     int phase;
     longint first_edge;
     int beat;
     int mismatches;
-    read_hex({"tests/cases/", name, "_sizes.hex"}, sizes);
-    read_hex({"tests/cases/", name, "_setup.hex"}, setup);
-    read_hex({"tests/cases/", name, "_west.hex"}, west);
-    read_hex({"tests/cases/", name, "_east.hex"}, east);
-    read_hex({"tests/cases/", name, "_check.hex"}, checks);
+    folder = cases_folder(name);
+    read_hex({folder, name, "_sizes.hex"}, sizes);
+    read_hex({folder, name, "_setup.hex"}, setup);
+    read_hex({folder, name, "_west.hex"}, west);
+    read_hex({folder, name, "_east.hex"}, east);
+    read_hex({folder, name, "_check.hex"}, checks);
+    if (sizes.size() > 5)
+      read_hex({folder, name, "_timed.hex"}, timed);
     if (sizes.size() < 5 || west.size() != int'(sizes[0]) || setup.size() != int'(sizes[1])
-        || east.size() != int'(sizes[2]) || checks.size() != int'(sizes[3])) begin
+        || east.size() != int'(sizes[2]) || checks.size() != int'(sizes[3])
+        || timed.size() != (sizes.size() > 5 ? int'(sizes[5]) : 0)) begin
       fail($sformatf("vectors of %s are incomplete", name));
       return;
     end
@@ -1193,38 +1240,274 @@ module bsync_tb;
     foreach (setup[i])
       case_access(setup[i], {name, " setup"});
 
+    if (timed.size() != 0) begin
+      start_aimed_stream(name, west, timed, phase, first_edge);
+    end else begin
+      u_west.wait_slot = phase == 0 ? 0 : 1;
+      foreach (west[i])
+        u_west.plan.push_data(west[i][64], west[i][65], west[i][31:0], west[i][63:32]);
+      while (u_west.wait_slot >= 0)
+        @(posedge core_clock);
+      first_edge = u_west.start_edge;
+    end
+
+    fork
+      // beat b starts at cycle 2b + phase and is launched LATENCY edges later
+      begin
+        beat = 0;
+        mismatches = 0;
+        while (beat < east.size()) begin
+          longint n;
+          @(posedge core_clock);
+          #1;
+          n = u_score.model.edge_count - 1;
+          if (east_clk === 1'b1 && n >= first_edge + longint'(LATENCY + phase)) begin
+            logic [139:0] expected;
+            expected = east[beat];
+            if ({east_valid, east_tag, east_data} !== expected[137:0] && mismatches < 10) begin
+              mismatches++;
+              fail($sformatf("%s beat %0d: valid %b tag %h data %h, the model says valid %b tag %h data %h",
+                             name, beat, east_valid, east_tag, east_data, expected[137:136],
+                             expected[135:128], expected[127:0]));
+            end
+            beat++;
+          end
+        end
+      end
+      // model cycle c is scoreboard edge first_edge + c, and the core executes the access in
+      // the cycle before it
+      foreach (timed[i])
+        aimed_access(timed[i], first_edge + longint'(timed[i][103:88]) - 1,
+                     first_edge + longint'(timed[i][87:72]) - 1, first_edge + longint'(timed[i][71:56]) - 1,
+                     {name, " stream"});
+    join
+    wait_quiet();
+    foreach (checks[i])
+      case_access(checks[i], {name, " check"});
+    $display("vectors %s: %0d cycles, %0d beats, %0d accesses, %0d of them aimed", name, west.size(),
+             east.size(), setup.size() + checks.size() + timed.size(), timed.size());
+  endtask
+
+  // The core executes a write at a fixed number of clk_core cycles from the address phase, which
+  // depends only on where the hclk edge falls in the 60 ns that the two clocks take to line up
+  // again. calibrate measures it for each of the three hclk edges there, so that a write
+  // submitted at hclk edge n executes in the cycle of scoreboard edge aim_base[n % 3] + 5 n / 3.
+  longint aim_base[3];
+  bit calibrated = 0;
+
+  function automatic longint bus_edge_index();
+    return longint'($rtoi(($realtime - 1.0 - bus_phase) / bus_period + 0.5));
+  endfunction
+
+  function automatic longint aimed_edge(longint n);
+    return aim_base[int'(n % 3)] + 5 * (n / 3);
+  endfunction
+
+  // whether some hclk edge from n on makes an access execute between the two edges
+  function automatic bit reachable(longint low, longint high, longint n);
+    for (longint k = n; aimed_edge(k) <= high + 5; k++)
+      if (aimed_edge(k) >= low && aimed_edge(k) <= high)
+        return 1;
+    return 0;
+  endfunction
+
+  // input edge of the first valid sample seen east
+  task automatic first_sample_edge(output longint edge_index);
+    edge_index = -1;
+    repeat (400) begin
+      @(posedge core_clock);
+      #1;
+      if (east_clk === 1'b1 && east_valid !== 2'b00) begin
+        edge_index = u_score.model.edge_count - 1 - LATENCY + (east_valid[0] === 1'b1 ? 0 : 1);
+        return;
+      end
+    end
+  endtask
+
+  // A restart from each hclk edge of the 60 ns, twice, with a line start and a sample in every
+  // cycle: the first line start with RUN at 1 is accepted, and its sample 0 leaves east. The
+  // scoreboard stands aside meanwhile, and a core reset ends every trial.
+  task automatic calibrate();
+    if (core_period * 5.0 - bus_period * 3.0 > 0.001 || bus_period * 3.0 - core_period * 5.0 > 0.001) begin
+      fail($sformatf("aimed writes need clk_core and hclk periods of 3 to 5 (%0.3f and %0.3f ns)",
+                     core_period, bus_period));
+      return;
+    end
+    random_offset();
+    core_reset(300.0);
+    bus_cycles(8);
+    load_tables(0, 2);
+    load_entry(0, 0, 2, 1, 0, 0, random32(), random32());
+    u_score.model.blind = 1;
+    for (int trial = 0; trial < 6; trial++) begin
+      longint n;
+      longint first;
+      longint base;
+      @(posedge bus_clock);
+      while (int'(bus_edge_index() % 3) != trial % 3)
+        @(posedge bus_clock);
+      n = bus_edge_index();
+      repeat (120) u_west.plan.push(1, 1);
+      submit(1, CTRL, 32'd1);
+      first_sample_edge(first);
+      collect();
+      if (first < 0) begin
+        fail("calibration: no sample left east after a restart");
+        base = 0;
+      end else begin
+        base = first - NOTICE - 1 - 5 * (n / 3);
+      end
+      if (trial < 3)
+        aim_base[trial] = base;
+      else if (aim_base[trial % 3] != base)
+        fail($sformatf("calibration: a restart from hclk edge %0d executed %0d cycles away from the first",
+                       n, base - aim_base[trial % 3]));
+      u_west.plan.schedule.delete();
+      core_reset(300.0);
+      bus_cycles(8);
+    end
+    u_score.model.blind = 0;
+    u_score.model.forget_run_tables();
+    calibrated = 1;
+    $display("restart: a write from hclk edge n executes in the cycle of clk_core edge %0d, %0d or %0d + 5 n / 3",
+             aim_base[0], aim_base[1], aim_base[2]);
+  endtask
+
+  // the stream starts at the first edge of its clk_half phase from which every access can be
+  // made inside its window
+  task automatic start_aimed_stream(input string name, input logic [139:0] west[$], input logic [139:0] timed[$],
+                                    input int phase, output longint first_edge);
+    longint edge_index;
+    bit fits;
+    if (!calibrated)
+      calibrate();
+    edge_index = u_score.model.edge_count + 8;
+    if ((edge_index - u_score.half_edge) % 2 != longint'(phase))
+      edge_index++;
+    fits = 0;
+    for (int k = 0; k < 40 && !fits; k++) begin
+      fits = 1;
+      foreach (timed[i])
+        if (!reachable(edge_index + longint'(timed[i][103:88]) - 1, edge_index + longint'(timed[i][71:56]) - 1,
+                       bus_edge_index() + 1))
+          fits = 0;
+      if (!fits)
+        edge_index += 2;
+    end
+    if (!fits)
+      fail($sformatf("%s: no start of the stream lets every access meet its window", name));
+
+    // pushed after the driver's last idle pop, so that the first cycle enters at edge_index
+    while (u_west.edges < edge_index - 1) begin
+      @(posedge core_clock);
+      #(u_west.drive_delay + 1.0);
+    end
     u_west.wait_slot = phase == 0 ? 0 : 1;
     foreach (west[i])
       u_west.plan.push_data(west[i][64], west[i][65], west[i][31:0], west[i][63:32]);
     while (u_west.wait_slot >= 0)
       @(posedge core_clock);
     first_edge = u_west.start_edge;
+    if (first_edge != edge_index)
+      fail($sformatf("%s: stream started at edge %0d, not %0d", name, first_edge, edge_index));
+  endtask
 
-    // beat b starts at cycle 2b + phase and is launched LATENCY edges later
-    beat = 0;
-    mismatches = 0;
-    while (beat < east.size()) begin
-      longint n;
-      @(posedge core_clock);
-      #1;
-      n = u_score.model.edge_count - 1;
-      if (east_clk === 1'b1 && n >= first_edge + longint'(LATENCY + phase)) begin
-        logic [139:0] expected;
-        expected = east[beat];
-        if ({east_valid, east_tag, east_data} !== expected[137:0] && mismatches < 10) begin
-          mismatches++;
-          fail($sformatf("%s beat %0d: valid %b tag %h data %h, the model says valid %b tag %h data %h",
-                         name, beat, east_valid, east_tag, east_data, expected[137:136],
-                         expected[135:128], expected[127:0]));
-        end
-        beat++;
+  // an access that the core executes between two edges, as near the target as the bus allows
+  task automatic aimed_access(input logic [139:0] line, input longint low, input longint target,
+                              input longint high, input string where);
+    request_t q;
+    result_t r;
+    longint n;
+    longint chosen;
+    longint distance;
+    bit expect_error;
+    bit is_write;
+    logic [15:0] address;
+    logic [31:0] data;
+    expect_error = line[53];
+    is_write = line[52];
+    address = line[47:32];
+    data = line[31:0];
+    collect();
+    @(posedge bus_clock);
+    n = bus_edge_index();
+    chosen = -1;
+    distance = 0;
+    for (longint k = n; aimed_edge(k) <= high; k++)
+      if (aimed_edge(k) >= low && (chosen < 0 || (aimed_edge(k) > target ? aimed_edge(k) - target
+                                                                          : target - aimed_edge(k)) < distance)) begin
+        chosen = k;
+        distance = aimed_edge(k) > target ? aimed_edge(k) - target : target - aimed_edge(k);
       end
+    if (chosen < 0) begin
+      fail($sformatf("%s: %s %h cannot execute between edges %0d and %0d (hclk edge %0d gives %0d)", where,
+                     is_write ? "write" : "read", address, low, high, n, aimed_edge(n)));
+      chosen = n;
     end
+    while (bus_edge_index() < chosen)
+      @(posedge bus_clock);
+    void'(u_ahb.bus.submit(is_write, address, data, 3'd2, 2'd2, 1, 0));
+    q = u_ahb.bus.outstanding.pop_front();
+    if (is_write && address < 16'h0020)
+      u_score.model.aim_write(q.id, aimed_edge(chosen), int'(address[4:2]), data);
+    if (u_score.model.trace)
+      $display("trace %0.1f ns: %s %h aimed at edge %0d, window %0d to %0d", $realtime,
+               is_write ? "write" : "read", address, aimed_edge(chosen), low, high);
+    while (!u_ahb.bus.done(q.id))
+      @(posedge bus_clock);
+    r = u_ahb.bus.take(q.id);
+    u_score.model.judge(q, r);
+    if (r.error != expect_error)
+      fail($sformatf("%s: %s %h answered %s, the model says %s", where, is_write ? "write" : "read",
+                     address, r.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
+    else if (!is_write && !r.error && r.read_data !== data)
+      fail($sformatf("%s: read %h at edge %0d returned %h, the model says %h", where, address,
+                     aimed_edge(chosen), r.read_data, data));
+  endtask
+
+  // restarts: the model's vectors, then one as early as the bus allows after a core reset
+  task automatic run_restart();
+    string cases[$];
+    cases = '{"restart", "restart_near", "restart_flight"};
+    calibrate();
+    foreach (cases[i])
+      run_case(cases[i]);
+    restart_after_reset();
+  endtask
+
+  task automatic restart_after_reset();
+    int refused;
+    bit error;
+    logic [31:0] data;
+    load_tables(1, 3);
+    load_entry(0, 1, 3, 2, 1, 0, random32(), random32());
+    start(1);
+    u_west.plan.lines_full_rate(3, 24, 0);
+    core_cycles(random_range(10, 60));
+    u_west.plan.schedule.delete();
+    random_offset();
+    core_reset(300.0 + real'(random_range(0, 200)));
+
+    // the first transfer has its address phase in the first hclk cycle after the release, and
+    // each one answered ERROR is made again at once
+    refused = 0;
+    do begin
+      access(1, CTRL, 32'd1, error, data);
+      if (error)
+        refused++;
+    end while (error && refused < 12);
+    if (error)
+      fail("restart after a core reset: every write of CTRL answered ERROR");
+    check_registers();
+    u_west.plan.lines_full_rate(2, 24, 0);
+    u_west.plan.idle(5);
+    u_west.plan.lines_full_rate(1, 24, 0);
     wait_quiet();
-    foreach (checks[i])
-      case_access(checks[i], {name, " check"});
-    $display("vectors %s: %0d cycles, %0d beats, %0d accesses", name, west.size(), east.size(),
-             setup.size() + checks.size());
+    check_registers();
+    if (u_score.model.line_count != 3 || u_score.model.burst_count != 2 || u_score.model.out_line_count != 3)
+      fail($sformatf("restart after a core reset: %0d lines, %0d bursts, %0d lines out",
+                     u_score.model.line_count, u_score.model.burst_count, u_score.model.out_line_count));
+    $display("restart: after a core reset, %0d writes of CTRL answered ERROR before the restart", refused);
   endtask
 
   // four-state check: control outputs known from the reset on
diff --git a/tb/bsync_tb_score.sv b/tb/bsync_tb_score.sv
index d0e0872..c2a114f 100644
--- a/tb/bsync_tb_score.sv
+++ b/tb/bsync_tb_score.sv
@@ -51,6 +51,17 @@ package bsync_tb_score_pkg;
     int          line_index;
     bit          in_reset;
 
+    // a restart clears OUT_LINE_COUNT at the first clk_half edge from this edge on
+    bit          out_clear_pending;
+    longint      out_clear_edge;
+    bit          count_opens;
+
+    // register writes aimed at a known execution cycle, applied at the edge after it
+    bit          aimed[int];
+    longint      aimed_edge[$];
+    int          aimed_index[$];
+    logic [31:0] aimed_data[$];
+
     // burst copied from its entry
     bit          burst_valid;
     int          burst_subswath;
@@ -82,6 +93,7 @@ package bsync_tb_score_pkg;
     bit relaxed_cut;
     bit order_only;
     bit trace;
+    bit blind;
     logic [1:0] order_valid;
     logic [127:0] order_data;
     int order_matched;
@@ -127,6 +139,8 @@ package bsync_tb_score_pkg;
       relaxed = 0;
       relaxed_cut = 0;
       order_only = 0;
+      blind = 0;
+      count_opens = 1;
       order_valid = '0;
       order_data = '0;
       order_matched = 0;
@@ -267,6 +281,11 @@ package bsync_tb_score_pkg;
       line_count = '0;
       burst_count = '0;
       out_line_count = '0;
+      out_clear_pending = 0;
+      aimed.delete();
+      aimed_edge.delete();
+      aimed_index.delete();
+      aimed_data.delete();
       entry = 0;
       line_index = 0;
       burst_valid = 0;
@@ -303,8 +322,10 @@ package bsync_tb_score_pkg;
         $display("trace %0.1f ns: register %0d written %h", $realtime, index, data);
       case (index)
         0: begin
-          if (data[0] && !run)
+          if (data[0] && !run) begin
             restart = 1;
+            clear_counters();
+          end
           run = data[0];
         end
         1: seq_len = int'(data[6:0]);
@@ -314,6 +335,46 @@ package bsync_tb_score_pkg;
       note_all();
     endfunction
 
+    // a restart executed in cycle W, applied at edge W+1: the clk_core counters at once,
+    // OUT_LINE_COUNT at the first clk_half edge from W+2 on
+    function void clear_counters();
+      if (trace)
+        $display("trace %0.1f ns: restart, counters cleared at edge %0d", $realtime, edge_count);
+      line_count = '0;
+      burst_count = '0;
+      out_clear_pending = 1;
+      out_clear_edge = edge_count + 1;
+    endfunction
+
+    // a register write that the core executes in the cycle of the given edge
+    function void aim_write(int id, longint edge_index, int index, logic [31:0] data);
+      aimed[id] = 1;
+      aimed_edge.push_back(edge_index);
+      aimed_index.push_back(index);
+      aimed_data.push_back(data);
+    endfunction
+
+    function void apply_aimed();
+      while (aimed_edge.size() != 0 && aimed_edge[0] < edge_count) begin
+        if (aimed_edge[0] + 1 != edge_count)
+          fail($sformatf("register write aimed at edge %0d applied at edge %0d", aimed_edge[0], edge_count));
+        write_register(aimed_index[0], aimed_data[0]);
+        void'(aimed_edge.pop_front());
+        void'(aimed_index.pop_front());
+        void'(aimed_data.pop_front());
+      end
+    endfunction
+
+    // the run tables after a stretch in which the bench did not follow the lines
+    function void forget_run_tables();
+      for (int b = 0; b < 256; b++) begin
+        word_value.delete(int'(RUN_PHASE_BASE + 16'(4 * b)));
+        word_other.delete(int'(RUN_PHASE_BASE + 16'(4 * b)));
+        word_value.delete(int'(RUN_RATE_BASE + 16'(4 * b)));
+        word_other.delete(int'(RUN_RATE_BASE + 16'(4 * b)));
+      end
+    endfunction
+
     // engine: node phases and slopes of a line, and the write-back
     function void engine(int slot, bit reseed);
       logic [31:0] phase;
@@ -392,7 +453,8 @@ package bsync_tb_score_pkg;
       expected = '{valid: 0, opens: 0, attributes: '0, data_h: '0, data_v: '0};
       changed = 0;
 
-      if (!in_reset) begin
+      if (!in_reset && !blind) begin
+        apply_aimed();
         if (notice_line.valid && notice_line.open_edge == edge_count) begin
           if (open_line.valid) begin
             error_flags |= SHORT_LINE;
@@ -459,7 +521,17 @@ package bsync_tb_score_pkg;
       logic [7:0] expected_tag;
       logic opens0;
       logic opens1;
+      if (blind)
+        return;
       beats_checked++;
+      // a clear wins over a line whose first sample leaves at its edge
+      count_opens = 1;
+      if (out_clear_pending && n >= out_clear_edge) begin
+        out_line_count = '0;
+        out_clear_pending = 0;
+        count_opens = 0;
+        note_all();
+      end
       beat_attributes = tag_attributes;
       opens0 = check_slot(n, 0, east_valid[0], east_data[63:0]);
       opens1 = check_slot(n, 1, east_valid[1], east_data[127:64]);
@@ -496,7 +568,8 @@ package bsync_tb_score_pkg;
         beat_attributes = e.attributes;
         if (e.opens) begin
           first_in_slot[s]++;
-          out_line_count++;
+          if (count_opens)
+            out_line_count++;
           note_all();
         end
         return e.opens;
@@ -638,6 +711,12 @@ package bsync_tb_score_pkg;
 
     function void judge(request_t q, result_t r);
       int mode;
+      bit applied;
+      if (blind)
+        return;
+      applied = aimed.exists(q.id);
+      if (applied)
+        aimed.delete(q.id);
       if (r.aborted && r.accept_time < 0)
         return;
       if (!(q.select && q.trans[1]))
@@ -651,11 +730,12 @@ package bsync_tb_score_pkg;
       bus_transfers++;
       if (r.error)
         bus_errors++;
-      bus_check(q.write, q.address, q.data, q.size, r.error, r.read_data, mode, r.accept_time, r.done_time);
+      bus_check(q.write, q.address, q.data, q.size, r.error, r.read_data, mode, r.accept_time, r.done_time, applied);
     endfunction
 
     function void bus_check(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size,
-                            bit got_error, logic [31:0] got_data, int mode, realtime from, realtime till);
+                            bit got_error, logic [31:0] got_data, int mode, realtime from, realtime till,
+                            bit applied = 0);
       bit bad;
       region_t region;
       int index;
@@ -683,7 +763,7 @@ package bsync_tb_score_pkg;
 
       if (write) begin
         if (region == REGION_REGISTER) begin
-          if (!in_reset)
+          if (!in_reset && !applied)
             write_register(word_index, data);
         end else begin
           set_word(address, stored(address, data));
@@ -757,6 +837,7 @@ module bsync_tb_score (
 
   Scoreboard model = new;
   bit armed = 0;
+  longint half_edge = -1;
 
   always @(negedge core_rst_n)
     model.core_reset_fall(test_mode);
@@ -770,6 +851,8 @@ module bsync_tb_score (
   // east_clk high just after a clk_core edge marks it as a clk_half edge
   always @(posedge clk) begin
     #1;
+    if (east_clk === 1'b1)
+      half_edge = model.edge_count - 1;
     if (east_clk === 1'b1 && armed) begin
       if (model.order_only)
         model.check_order(east_valid, east_data);
