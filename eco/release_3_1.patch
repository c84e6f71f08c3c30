diff -ruN a/model/fme_model.py b/model/fme_model.py
--- a/model/fme_model.py
+++ b/model/fme_model.py
@@ -278,7 +278,7 @@
 
 # register ring
 
-SPINE_ID = 0xF3E3
+SPINE_ID = 0xF3E7
 WEIGHT_Y_CB = 0
 WEIGHT_CR = 1
 RST_N_MIN_CYCLES = 32
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -216,7 +216,7 @@
 
 
 def test_register_ring_values():
-    assert fm.SPINE_ID == 0xF3E3
+    assert fm.SPINE_ID == 0xF3E7
     assert fm.engine_status(True, False) == 0x0001
     assert fm.engine_status(True, True) == 0x0003
     assert fm.engine_status(False, True) == 0x0002
diff -ruN a/rtl/eng_ring_node.sv b/rtl/eng_ring_node.sv
--- a/rtl/eng_ring_node.sv
+++ b/rtl/eng_ring_node.sv
@@ -6,7 +6,7 @@
   input  logic [15:0] ring_in,
   output logic [15:0] ring_out,
   output logic [23:0] weights,
-  output logic        weights_valid,
+  output logic        job_gate,
   input  logic        job_done
 );
 
@@ -25,6 +25,7 @@
   logic        start_send;
   logic [23:0] hold;
 
+  logic        weights_valid;
   logic        request_synced;
   logic        request_seen;
   logic        capture;
@@ -138,6 +139,29 @@
 
   assign weights = shadow;
 
+  // job gate
+  // A round starts only on a word that was sent after the last reset of either domain. The ring domain's reset
+  // reaches the clk side through its own synchronizer; while it reads 1, and in a reset of the clk side, the gate
+  // is clear, and the first capture after both have ended sets it. The ring domain holds its reset for at least
+  // one ring_clk edge before it returns the request to 0, and leaves it at least one edge before the resend's
+  // toggle, so the synchronized reset covers every capture of a word from before the reset and lets the resend's
+  // capture through. weights_valid stays the shadow's loaded flag that the sender and STATUS bit 0 read.
+  logic ring_reset_synced;
+
+  fme_sync u_sync_ring_reset (
+    .clk (clk),
+    .d   (ring_reset),
+    .q   (ring_reset_synced)
+  );
+
+  always_ff @(posedge clk) begin
+    if (core_reset || ring_reset_synced) begin
+      job_gate <= 1'b0;
+    end else if (capture) begin
+      job_gate <= 1'b1;
+    end
+  end
+
   // job counter
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ruN a/rtl/fme_engine.sv b/rtl/fme_engine.sv
--- a/rtl/fme_engine.sv
+++ b/rtl/fme_engine.sv
@@ -288,7 +288,7 @@
 
   // jobs and rounds
   logic [23:0] weights;
-  logic        weights_valid;
+  logic        job_gate;
   logic        job_done;
 
   eng_sequencer u_sequencer (
@@ -304,7 +304,7 @@
     .res_data             (res_send_data),
     .job_done             (job_done),
     .weights              (weights),
-    .weights_valid        (weights_valid),
+    .weights_valid        (job_gate),
     .cand_valid           (cand_valid),
     .cand_ready           (cand_ready),
     .cand_entry           (cand_entry),
@@ -339,7 +339,7 @@
     .ring_in       (ring_in),
     .ring_out      (ring_out),
     .weights       (weights),
-    .weights_valid (weights_valid),
+    .job_gate      (job_gate),
     .job_done      (job_done)
   );
 
diff -ruN a/rtl/fme_ring.sv b/rtl/fme_ring.sv
--- a/rtl/fme_ring.sv
+++ b/rtl/fme_ring.sv
@@ -57,7 +57,7 @@
 
   always_comb begin
     case (address)
-      4'd0: read_data = 16'hf3e3;
+      4'd0: read_data = 16'hf3e7;
       4'd1: read_data = {11'd0, status_synced};
       4'd2: read_data = tag_errors_value;
       4'd3: read_data = down_beats_value;
diff -ruN a/tb/fme_unit_tb.sv b/tb/fme_unit_tb.sv
--- a/tb/fme_unit_tb.sv
+++ b/tb/fme_unit_tb.sv
@@ -2213,7 +2213,7 @@
 
       // counters cross as Gray codes and lag by a few ring cycles
       wait_ring_cycles(24);
-      ring_read_check(0, 0, 16'hf3e3, "ID");
+      ring_read_check(0, 0, 16'hf3e7, "ID");
       ring_read_check(0, 1, 16'h0001, "STATUS");
       ring_read_check(0, 2, tag_error_beats > 65535 ? 65535 : tag_error_beats, "FILL_TAG_ERRORS");
       ring_read_check(0, 3, down_beats > 65535 ? 65535 : down_beats, "FILL_DOWN_BEATS");
@@ -2233,7 +2233,7 @@
 
       // read-only registers ignore writes, and a header past the last node acts nowhere
       ring_write(0, 0, 16'h1234);
-      ring_read_check(0, 0, 16'hf3e3, "ID after a write");
+      ring_read_check(0, 0, 16'hf3e7, "ID after a write");
       ring_write(2, 2, 16'h5a5a);
       ring_read_check(2, 2, engine_results[1] & 16'hffff, "E1 JOBS_DONE after a write");
       ring_write(3, 1, 16'hab00 | weight_cr[2]);
@@ -2684,7 +2684,7 @@
       if (ones == 0) begin
         fail("rst_n in mid-traffic: no STATUS read showed an update pending");
       end
-      ring_read_check(0, 0, 16'hf3e3, "ID after rst_n");
+      ring_read_check(0, 0, 16'hf3e7, "ID after rst_n");
 
       // ring_rst_n alone in mid-traffic, with a read in the first ring cycle that it takes
       wait (results_total >= 40);
@@ -2695,7 +2695,7 @@
       wait_ring_cycles(3);
       ring_reset_begin();
       fork
-        ring_read_check(0, 0, 16'hf3e3, "ID in the first ring cycle after ring_rst_n");
+        ring_read_check(0, 0, 16'hf3e7, "ID in the first ring cycle after ring_rst_n");
         ring_read_check(1, 0, 16'h0204, "E0 WEIGHT_Y_CB after ring_rst_n");
         ring_read_check(4, 1, 16'h0002, "E3 WEIGHT_CR after ring_rst_n");
         poll_status(12, ones);
@@ -3060,7 +3060,7 @@
       // ring_rst_n alone: the registers read 4, 2, 2 and jobs after the new word use them
       ring_reset_begin();
       ring_reset_end(4);
-      ring_read_check(0, 0, 16'hf3e3, "ID after ring_rst_n");
+      ring_read_check(0, 0, 16'hf3e7, "ID after ring_rst_n");
       for (int engine = 0; engine < 4; engine++) begin
         ring_read_check(engine + 1, 0, 16'h0204, $sformatf("E%0d WEIGHT_Y_CB after ring_rst_n", engine));
         ring_read_check(engine + 1, 1, 16'h0002, $sformatf("E%0d WEIGHT_CR after ring_rst_n", engine));
