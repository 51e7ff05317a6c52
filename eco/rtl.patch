--- a/rtl/bsync.sv
+++ b/rtl/bsync.sv
@@ -84,6 +84,7 @@
   // scheduler and sequence table
   logic        run;
   logic        restart;
+  logic        restart_write;
   logic [6:0]  seq_len;
   logic [5:0]  entry_index;
   logic [1:0]  entry_subswath;
@@ -411,6 +412,8 @@
     .clk_half       (clk_half_root),
     .core_reset     (core_reset),
     .test_mode      (test_mode),
+    .restart_write  (restart_write),
+    .restart        (restart),
     .take_e1        (take_e1),
     .first_e1       (first_e1),
     .attr_e1        (attr_e1),
@@ -473,6 +476,7 @@
     .rsp_data            (rsp_data),
     .run                 (run),
     .restart             (restart),
+    .restart_write       (restart_write),
     .seq_len             (seq_len),
     .status_entry        (status_entry),
     .status_line_open    (status_line_open),
--- a/rtl/bsync_gearbox.sv
+++ b/rtl/bsync_gearbox.sv
@@ -3,6 +3,8 @@
   input  logic         clk_half,
   input  logic         core_reset,
   input  logic         test_mode,
+  input  logic         restart_write,
+  input  logic         restart,
   input  logic         take_e1,
   input  logic         first_e1,
   input  logic   [5:0] attr_e1,
@@ -132,12 +134,10 @@
       east_data <= '0;
       east_valid <= '0;
       east_tag <= '0;
-      out_line_count <= '0;
     end else if (east_clear) begin
       east_data <= '0;
       east_valid <= '0;
       east_tag <= '0;
-      out_line_count <= '0;
     end else begin
       east_data[63:0] <= beat_take0 ? beat_data[63:0] : 64'd0;
       east_data[127:64] <= beat_take1 ? beat_data[127:64] : 64'd0;
@@ -148,6 +148,29 @@
       end else if (beat_take0) begin
         east_tag[7:2] <= beat_attr0;
       end
+    end
+  end
+
+  // a restart clears the count. the request loads only between clk_half edges, as the beat
+  // registers do: the decode where it falls in a cycle with half high, else the restart
+  // register in the next cycle, so that exactly one clk_half edge takes it
+  logic count_clear_request;
+  logic count_clear;
+
+  always_ff @(posedge clk) begin
+    if (half) begin
+      count_clear_request <= restart_write | restart;
+    end
+  end
+
+  assign count_clear = east_clear | count_clear_request;
+
+  always_ff @(posedge clk_half or negedge east_clear_n) begin
+    if (!east_clear_n) begin
+      out_line_count <= '0;
+    end else if (count_clear) begin
+      out_line_count <= '0;
+    end else begin
       out_line_count <= out_line_count + 32'(line_first0) + 32'(line_first1);
     end
   end
--- a/rtl/bsync_regs.sv
+++ b/rtl/bsync_regs.sv
@@ -14,6 +14,7 @@
 
   output logic        run,
   output logic        restart,
+  output logic        restart_write,
   output logic [6:0]  seq_len,
 
   input  logic [5:0]  status_entry,
@@ -148,6 +149,7 @@
   logic [31:0] burst_count;
 
   assign register_write = state == EXECUTE && register_hit && command_write && !refused;
+  assign restart_write = register_write && register_offset == REG_CTRL && command_data[0] && !run;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -155,10 +157,9 @@
       restart <= 1'b0;
       seq_len <= 7'd1;
     end else begin
-      restart <= 1'b0;
+      restart <= restart_write;
       if (register_write && register_offset == REG_CTRL) begin
         run <= command_data[0];
-        restart <= command_data[0] && !run;
       end
       if (register_write && register_offset == REG_SEQ_LEN) begin
         seq_len <= command_data[6:0];
@@ -177,8 +178,9 @@
     end
   end
 
+  // a restart clears the counts ahead of an event at the same edge
   always_ff @(posedge clk) begin
-    if (core_reset) begin
+    if (core_reset || restart_write) begin
       line_count <= 32'd0;
       burst_count <= 32'd0;
     end else begin
