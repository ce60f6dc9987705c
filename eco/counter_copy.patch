diff -ruN a/rtl/tja_cdc.sv b/rtl/tja_cdc.sv
--- a/rtl/tja_cdc.sv
+++ b/rtl/tja_cdc.sv
@@ -2,7 +2,9 @@
 // four-phase handshake and captures the configuration in the same edge, with
 // an enable that follows from the synchronised request. The job counters run
 // in the core and are held at job end, when a snapshot toggle tells the ring
-// to copy them. Status bits cross one each through tja_sync.
+// to copy them. Only a start clears them; a core reset leaves them as they
+// are, so what the ring copies never changes under it. Status bits cross one
+// each through tja_sync.
 module tja_cdc (
   // Ring side. The link signals keep the same names on tja_ring, so the top
   // connects them one to one with wires of those names:
@@ -175,7 +177,13 @@
 
   // core: counters
   // sent_pairs arrives a cycle after its transfer, in step with job_done, so
-  // pairs are counted over one cycle more than cycles and stalls.
+  // pairs are counted over one cycle more than cycles and stalls. A start
+  // clears the counters and nothing else does: the core reset neither clears
+  // them nor clocks them, and once the reset has ended the job state it
+  // cleared keeps them still. From a job end until the next start they hold
+  // that job's figures, through any core reset, and the ring may copy them at
+  // any time in between. They hold no defined value before the first start,
+  // which the ring never copies (see the snapshot copy below).
   logic        count_cycle;
   logic        count_pairs;
   logic        count_stall;
@@ -192,27 +200,27 @@
 
   tja_clock_gate #(.DRIVE(3)) u_cycle_gate (
     .clk         (core_clk),
-    .enable      (start_now | count_cycle | core_rst),
+    .enable      (start_now | count_cycle),
     .test_enable (scan_en),
     .gated_clk   (cycle_clk)
   );
 
   tja_clock_gate #(.DRIVE(3)) u_pair_gate (
     .clk         (core_clk),
-    .enable      (start_now | count_pairs | core_rst),
+    .enable      (start_now | count_pairs),
     .test_enable (scan_en),
     .gated_clk   (pair_clk)
   );
 
   tja_clock_gate #(.DRIVE(3)) u_stall_gate (
     .clk         (core_clk),
-    .enable      (start_now | count_stall | core_rst),
+    .enable      (start_now | count_stall),
     .test_enable (scan_en),
     .gated_clk   (stall_clk)
   );
 
   always_ff @(posedge cycle_clk) begin
-    if (core_rst || start_now) begin
+    if (start_now) begin
       cycle_count <= 32'd0;
     end else begin
       cycle_count <= cycle_count + 32'd1;
@@ -220,7 +228,7 @@
   end
 
   always_ff @(posedge pair_clk) begin
-    if (core_rst || start_now) begin
+    if (start_now) begin
       pair_count <= 32'd0;
     end else begin
       pair_count <= pair_count + 32'(sent_pairs);
@@ -228,7 +236,7 @@
   end
 
   always_ff @(posedge stall_clk) begin
-    if (core_rst || start_now) begin
+    if (start_now) begin
       stall_count <= 32'd0;
     end else begin
       stall_count <= stall_count + 32'd1;
@@ -263,7 +271,16 @@
   // The toggle goes through one register more than the reset flag, so a core
   // reset is always seen no later than the toggle it clears. While the core
   // is in reset, and for three cycles after a ring reset, the toggle value is
-  // taken without a copy.
+  // taken without a copy. A job end's toggle that the ring copies, even one
+  // that a core reset follows closely, finds the counters holding that job's
+  // figures: the reset does not change them, and no start clears them first.
+  // A start waits for the ring's echo of the toggle, and after a core reset
+  // for the end of the reset flag. The ring copies only if it did not see the
+  // flag at the edge after the one that caught the toggle, and it copies two
+  // edges later, well inside the flag's 108 ns at a 40 ns period. The toggle
+  // that a core reset clears is taken without a copy, so counters that a
+  // reset stopped in the middle of a job are never copied, and neither are
+  // the undefined ones before the first start.
   logic       toggle_late;
   logic [1:0] settle;
   logic       take_only;
diff -ruN a/rtl/tja_ring.sv b/rtl/tja_ring.sv
--- a/rtl/tja_ring.sv
+++ b/rtl/tja_ring.sv
@@ -56,7 +56,7 @@
   localparam logic [7:0] ADDR_STALL_COUNT = 8'h0B;
   localparam logic [7:0] ADDR_ID          = 8'h0C;
 
-  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4A, 8'(GRID_ROWS), 8'h03};
+  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4A, 8'(GRID_ROWS), 8'h04};
 
   // input pin registers
   logic       in_take;
