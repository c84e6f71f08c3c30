diff -ruN a/model/fme_model.py b/model/fme_model.py
--- a/model/fme_model.py
+++ b/model/fme_model.py
@@ -25,7 +25,7 @@
     (-2, 16, 54, -4),
 )
 
-DEFAULT_WEIGHTS = (4, 1, 1)
+DEFAULT_WEIGHTS = (4, 2, 2)
 
 
 def clip(value, low, high):
diff -ruN a/rtl/eng_ring_node.sv b/rtl/eng_ring_node.sv
--- a/rtl/eng_ring_node.sv
+++ b/rtl/eng_ring_node.sv
@@ -58,8 +58,8 @@
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       weight_y <= 8'd4;
-      weight_cb <= 8'd1;
-      weight_cr <= 8'd1;
+      weight_cb <= 8'd2;
+      weight_cr <= 8'd2;
     end else if (write && address == 4'd0) begin
       weight_y <= write_data[7:0];
       weight_cb <= write_data[15:8];
diff -ruN a/rtl/fme_ring.sv b/rtl/fme_ring.sv
--- a/rtl/fme_ring.sv
+++ b/rtl/fme_ring.sv
@@ -57,7 +57,7 @@
 
   always_comb begin
     case (address)
-      4'd0: read_data = 16'hf3e1;
+      4'd0: read_data = 16'hf3e2;
       4'd1: read_data = {11'd0, status_synced};
       4'd2: read_data = tag_errors_value;
       4'd3: read_data = down_beats_value;
diff -ruN a/tb/fme_engine_tb.sv b/tb/fme_engine_tb.sv
--- a/tb/fme_engine_tb.sv
+++ b/tb/fme_engine_tb.sv
@@ -7,7 +7,7 @@
   localparam int MAX_JOBS = 1024;
   localparam int MAX_REPORTS = 40;
   localparam int RING_SLOTS = 64;
-  localparam logic [23:0] RESET_WEIGHTS = 24'h010104;
+  localparam logic [23:0] RESET_WEIGHTS = 24'h020204;
   localparam int BURST_BEATS = 200;
   // a word leaves the ring node on the ring edge before clk edge c1 and loads
   // into the shadow on c3, after the two synchronizer flops; a job whose last
@@ -1752,8 +1752,8 @@
     start_up(1'b0, 1'b0);
 
     // registers after reset, read-only and unknown addresses
-    expect_register(0, 16'h0104, "reset value");
-    expect_register(1, 16'h0001, "reset value");
+    expect_register(0, RESET_WEIGHTS[15:0], "reset value");
+    expect_register(1, {8'd0, RESET_WEIGHTS[23:16]}, "reset value");
     expect_register(2, 16'h0000, "no job yet");
     expect_loaded("after reset");
     expect_register(9, 16'h0000, "unknown register");
@@ -1775,7 +1775,7 @@
         fail($sformatf("read for hop 1 replaced the data word with %h", reply));
       end
     end
-    expect_register(0, 16'h0104, "after commands for other nodes");
+    expect_register(0, RESET_WEIGHTS[15:0], "after commands for other nodes");
 
     area = random_range(0, 3);
     start_stream(area, 2);
@@ -2040,15 +2040,15 @@
       end
     end
 
-    // weights 4, 2, 2 survive rst_n alone
-    set_weights(24'h020204);
+    // weights 6, 3, 1 survive rst_n alone
+    set_weights(24'h010306);
     pulse_main_reset(32);
     area += 1;
     start_stream(area, 1);
     begin
       int id;
       make_job(area, 0, random_range(4, 36), 4, SOURCE_NOISY, id);
-      fix_weights(id, 24'h020204);
+      fix_weights(id, 24'h010306);
       queue_job(id);
     end
     close_run(20000);
@@ -2124,10 +2124,18 @@
 
   task automatic run_reset_weights();
     int area;
+    int id;
     start_up(1'b0, 1'b0);
     area = random_range(0, 3);
     start_stream(area, 1);
     wait_fill_done(2000);
+
+    // a job before any ring write runs on the reset word
+    make_job(area, 0, random_range(4, 36), random_range(4, 12), SOURCE_NOISY, id);
+    fix_weights(id, RESET_WEIGHTS);
+    queue_job(id);
+    wait_result(id, 3000, "reset weights: job before any ring write");
+
     for (int offset = 0; offset < 40; offset++) begin
       reset_in_transfer(0, offset, area);
     end
@@ -2156,21 +2164,22 @@
     // the first ring access after the reset
     pulse_ring_reset(4);
     wait_ring_running();
-    expect_register(0, 16'h0104, "first access after ring reset");
+    expect_register(0, RESET_WEIGHTS[15:0], "first access after ring reset");
+    expect_register(1, {8'd0, RESET_WEIGHTS[23:16]}, "after ring reset");
 
-    // weights 4, 2, 2 give way to 4, 1, 1 after ring_rst_n alone
-    set_weights(24'h020204);
+    // weights 6, 3, 1 give way to 4, 2, 2 after ring_rst_n alone
+    set_weights(24'h010306);
     make_job(area + 1, 2, random_range(4, 36), random_range(20, 28), SOURCE_NOISY, id);
-    fix_weights(id, 24'h020204);
+    fix_weights(id, 24'h010306);
     queue_job(id);
-    wait_result(id, 3000, "ring reset: job with weights 4, 2, 2");
+    wait_result(id, 3000, "ring reset: job with weights 6, 3, 1");
     pulse_ring_reset(4);
     wait_ring_running();
     wait_settle();
     make_job(area + 1, 2, random_range(4, 36), random_range(20, 28), SOURCE_NOISY, id);
     fix_weights(id, RESET_WEIGHTS);
     queue_job(id);
-    wait_result(id, 3000, "ring reset: job with weights 4, 1, 1");
+    wait_result(id, 3000, "ring reset: job with weights 4, 2, 2");
 
     // each cycle of a weight transfer
     area += 1;
diff -ruN a/tb/fme_unit_tb.sv b/tb/fme_unit_tb.sv
--- a/tb/fme_unit_tb.sv
+++ b/tb/fme_unit_tb.sv
@@ -1203,9 +1203,9 @@
 
   function automatic void ring_fall();
     for (int engine = 0; engine < 4; engine++) begin
-      weight_y_cb[engine] = 16'h0104;
-      weight_cr[engine] = 1;
-      push_epoch(engine, EPOCH_RING_RESET, cycle, FAR, 4, 1, 1);
+      weight_y_cb[engine] = 16'h0204;
+      weight_cr[engine] = 2;
+      push_epoch(engine, EPOCH_RING_RESET, cycle, FAR, 4, 2, 2);
     end
   endfunction
 
@@ -1296,7 +1296,7 @@
       if (!ring_judging) begin
         for (int engine = 0; engine < 4; engine++) begin
           epoch_count[engine] = 0;
-          push_epoch(engine, EPOCH_RING_RESET, cycle, FAR, 4, 1, 1);
+          push_epoch(engine, EPOCH_RING_RESET, cycle, FAR, 4, 2, 2);
         end
       end
       ring_cut();
@@ -1751,7 +1751,7 @@
 
       // counters cross as Gray codes and lag by a few ring cycles
       wait_ring_cycles(24);
-      ring_read_check(0, 0, 16'hf3e1, "ID");
+      ring_read_check(0, 0, 16'hf3e2, "ID");
       ring_read_check(0, 1, 16'h0001, "STATUS");
       ring_read_check(0, 2, tag_error_beats > 65535 ? 65535 : tag_error_beats, "FILL_TAG_ERRORS");
       ring_read_check(0, 3, down_beats > 65535 ? 65535 : down_beats, "FILL_DOWN_BEATS");
@@ -1771,7 +1771,7 @@
 
       // read-only registers ignore writes, and a header past the last node acts nowhere
       ring_write(0, 0, 16'h1234);
-      ring_read_check(0, 0, 16'hf3e1, "ID after a write");
+      ring_read_check(0, 0, 16'hf3e2, "ID after a write");
       ring_write(2, 2, 16'h5a5a);
       ring_read_check(2, 2, engine_results[1] & 16'hffff, "E1 JOBS_DONE after a write");
       ring_write(3, 1, 16'hab00 | weight_cr[2]);
@@ -2212,7 +2212,7 @@
         add_area_jobs(position, 0, 3, 0);
       end
       main_reset_end(random_range(32, 60));
-      ring_read_check(0, 0, 16'hf3e1, "ID after rst_n");
+      ring_read_check(0, 0, 16'hf3e2, "ID after rst_n");
 
       // ring_rst_n alone in mid-traffic, with a read in the first ring cycle that it takes
       wait (results_total >= 40);
@@ -2223,9 +2223,9 @@
       wait_ring_cycles(3);
       ring_reset_begin();
       fork
-        ring_read_check(0, 0, 16'hf3e1, "ID in the first ring cycle after ring_rst_n");
-        ring_read_check(1, 0, 16'h0104, "E0 WEIGHT_Y_CB after ring_rst_n");
-        ring_read_check(4, 1, 16'h0001, "E3 WEIGHT_CR after ring_rst_n");
+        ring_read_check(0, 0, 16'hf3e2, "ID in the first ring cycle after ring_rst_n");
+        ring_read_check(1, 0, 16'h0204, "E0 WEIGHT_Y_CB after ring_rst_n");
+        ring_read_check(4, 1, 16'h0002, "E3 WEIGHT_CR after ring_rst_n");
       join_none
       ring_reset_end(random_range(4, 9));
       while (ring_queue.size() != 0) begin
@@ -2520,16 +2520,21 @@
       job = add_job(position, 0, 0, 0);
       wait_job(job);
 
-      // weights 4, 2, 2, then rst_n alone: the next jobs use 4, 2, 2
-      write_all_weights(4, 2, 2);
+      // weights 6, 3, 1, then rst_n alone: the next jobs use 6, 3, 1
+      write_all_weights(6, 3, 1);
       main_reset_begin();
       begin_stream(1);
       main_reset_end(32);
       weight_check_jobs(0);
 
-      // ring_rst_n alone: jobs after the new word use 4, 1, 1
+      // ring_rst_n alone: the registers read 4, 2, 2 and jobs after the new word use them
       ring_reset_begin();
       ring_reset_end(4);
+      ring_read_check(0, 0, 16'hf3e2, "ID after ring_rst_n");
+      for (int engine = 0; engine < 4; engine++) begin
+        ring_read_check(engine + 1, 0, 16'h0204, $sformatf("E%0d WEIGHT_Y_CB after ring_rst_n", engine));
+        ring_read_check(engine + 1, 1, 16'h0002, $sformatf("E%0d WEIGHT_CR after ring_rst_n", engine));
+      end
       weight_check_jobs(cycle + WEIGHT_SETTLE_CYCLES);
 
       // both together at their minimum
@@ -2727,10 +2732,10 @@
     for (int engine = 0; engine < 4; engine++) begin
       engine_results[engine] = 0;
       mid_job_writes[engine] = 0;
-      weight_y_cb[engine] = 16'h0104;
-      weight_cr[engine] = 1;
+      weight_y_cb[engine] = 16'h0204;
+      weight_cr[engine] = 2;
       epoch_count[engine] = 0;
-      push_epoch(engine, EPOCH_RING_RESET, 0, 0, 4, 1, 1);
+      push_epoch(engine, EPOCH_RING_RESET, 0, 0, 4, 2, 2);
       stream_floor[0][engine] = 0;
     end
     for (int i = 0; i < 65536; i++) begin
