diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -52,13 +52,13 @@
       "+test=egress_half",
       "+test=operators,filter",
       "+test=partial,late_outer",
-      "+test=burst",
-      "+test=two_row",
-      "+test=merge_next",
+      "+test=burst,two_row",
+      "+test=merge_next,job_end",
       "+test=core_reset",
       "+test=core_reset +ring_period_ns=12",
+      "+test=core_reset +ring_period_ns=16",
+      "+test=core_reset +ring_period_ns=40",
       "+test=ring_reset",
-      "+test=job_end",
       "+test=random"
     ]
   },
diff -ruN a/rtl/tja_cdc.sv b/rtl/tja_cdc.sv
--- a/rtl/tja_cdc.sv
+++ b/rtl/tja_cdc.sv
@@ -74,20 +74,21 @@
   );
 
   // core: reset flag
-  // The flag is stretched by 31 core cycles after the reset. A core reset
-  // may last only four core cycles, which the ring could miss.
-  logic [4:0] reset_hold;
+  // The flag is stretched by 127 core cycles after the reset. A core reset
+  // may last only four core cycles, which the ring could miss, and the ring
+  // clock may be as slow as 25 MHz.
+  logic [6:0] reset_hold;
   logic       in_reset;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
-      reset_hold <= 5'd31;
+      reset_hold <= 7'd127;
       in_reset   <= 1'b1;
     end else begin
-      if (reset_hold != 5'd0) begin
-        reset_hold <= reset_hold - 5'd1;
+      if (reset_hold != 7'd0) begin
+        reset_hold <= reset_hold - 7'd1;
       end
-      in_reset <= reset_hold != 5'd0;
+      in_reset <= reset_hold != 7'd0;
     end
   end
 
diff -ruN a/rtl/tja_ring.sv b/rtl/tja_ring.sv
--- a/rtl/tja_ring.sv
+++ b/rtl/tja_ring.sv
@@ -56,7 +56,7 @@
   localparam logic [7:0] ADDR_STALL_COUNT = 8'h0B;
   localparam logic [7:0] ADDR_ID          = 8'h0C;
 
-  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4A, 8'(GRID_ROWS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4A, 8'(GRID_ROWS), 8'h02};
 
   // input pin registers
   logic       in_take;
diff -ruN a/tb/tja_tb_env_pkg.sv b/tb/tja_tb_env_pkg.sv
--- a/tb/tja_tb_env_pkg.sv
+++ b/tb/tja_tb_env_pkg.sv
@@ -44,6 +44,9 @@
     int          grid_rows = 0;
     int          cells = 0;
     longint      watchdog_cycles = 150000;
+    bit [7:0]    revision = 8'h02;
+    int          only_placement = -1;
+    real         ring_period_ns = 4.0;
     bit          verbose = 1'b0;
     int          starting_job = -1;
 
@@ -754,7 +757,7 @@
       bit [31:0] id;
       ring_read(REG_ID, id);
       grid_rows = id[15:8];
-      if (id[31:16] != 16'h544A || id[7:0] != 8'h01 || grid_rows < 8 || grid_rows > 10)
+      if (id[31:16] != 16'h544A || id[7:0] != revision || grid_rows < 8 || grid_rows > 10)
         fail($sformatf("ID reads %h", id));
       cells = 8 * grid_rows;
       $display("ID %h: GRID_ROWS %0d, %0d cells", id, grid_rows, cells);
@@ -951,6 +954,7 @@
       int index;
       int waited = 0;
       int last_pairs;
+      bit [31:0] last_cycles, last_stalls;
 
       run_plain(first_job);
 
@@ -1006,14 +1010,22 @@
       finish_job(index, cycles, stalls);
       check_status(DONE, JOB_STATE | CORE_IN_RESET | CORE_RESET_SEEN, "after the first job past the core reset");
 
-      // Four-cycle resets at eight phases against ring_clk
+      // Four-cycle resets at eight phases against ring_clk, or at the one
+      // that +reset_placement names
       last_pairs = last_job.pairs.size();
+      last_cycles = cycles;
+      last_stalls = stalls;
       for (int placement = 0; placement < SHORT_RESET_PLACEMENTS; placement++)
-        run_short_core_reset(placement, last_pairs);
+        if (only_placement < 0 || placement == only_placement)
+          run_short_core_reset(placement, last_pairs, last_cycles, last_stalls);
     endtask
 
-    task run_short_core_reset(int placement, inout int last_pairs);
-      tja_model held_job = equal_keys_job(rng_keys, cells, 64, 8 * BLOCK_KEYS, 32);
+    // The held job must still be taking beats when the ring frames before
+    // the reset are done, so it grows with the ring period.
+    task run_short_core_reset(int placement, inout int last_pairs, inout bit [31:0] last_cycles,
+                              inout bit [31:0] last_stalls);
+      int held_blocks = ring_period_ns > 12.0 ? int'($ceil(8.0 * ring_period_ns / 12.0)) : 8;
+      tja_model held_job = equal_keys_job(rng_keys, cells, 64, held_blocks * BLOCK_KEYS, 32);
       tja_model next_job = equal_keys_job(rng_keys, cells, 40 + 20 * placement, 120, 6);
       dma_shape_t slow = plain_shape();
       realtime earliest = placement * ring_period / SHORT_RESET_PLACEMENTS;
@@ -1080,11 +1092,19 @@
       taken = in_beats_taken;
       queue_job(next_job, plain_shape(), index);
       repeat (40) @(negedge bus.ring_clk);
+
+      // The counter copies must keep the last job's figures
+      begin
+        bit [31:0] pairs_after, cycles_after, stalls_after;
+        ring_read(REG_PAIR_COUNT, pairs_after);
+        ring_read(REG_CYCLE_COUNT, cycles_after);
+        ring_read(REG_STALL_COUNT, stalls_after);
+        if (pairs_after != last_pairs || cycles_after != last_cycles || stalls_after != last_stalls)
+          fail($sformatf("counter copies lost after short core reset %0d: PAIR_COUNT %0d, CYCLE_COUNT %0d, STALL_COUNT %0d; before it %0d, %0d, %0d",
+                         placement, pairs_after, cycles_after, stalls_after, last_pairs, last_cycles, last_stalls));
+      end
       check_status(CORE_RESET_SEEN, JOB_STATE | CORE_IN_RESET | CORE_RESET_SEEN,
                    $sformatf("after short core reset %0d", placement));
-      ring_read(REG_PAIR_COUNT, value);
-      if (value != last_pairs)
-        fail($sformatf("PAIR_COUNT %0d after short core reset %0d, %0d before it", value, placement, last_pairs));
       repeat (200) @(negedge bus.core_clk);
       if (received_data.size() != 0 || in_beats_taken != taken)
         fail($sformatf("a job ran after short core reset %0d before a new START", placement));
@@ -1093,6 +1113,8 @@
       write_start(index);
       finish_job(index, cycles, stalls);
       last_pairs = next_job.pairs.size();
+      last_cycles = cycles;
+      last_stalls = stalls;
     endtask
 
     task run_ring_reset();
@@ -1233,7 +1255,7 @@
         if (after != value)
           fail($sformatf("PAIR_COUNT changed from %0d to %0d by a refused write", value, after));
         ring_read(REG_ID, after);
-        if (after != {16'h544A, 8'(grid_rows), 8'h01})
+        if (after != {16'h544A, 8'(grid_rows), revision})
           fail($sformatf("ID reads %h after a refused write", after));
       end
       ring_write(REG_OPERATOR, 32'hFFFF_FFF3);
@@ -1248,7 +1270,7 @@
 
       // The reserved header bit is passed on
       ring_exchange(make_frame(8'h10, REG_ID, 32'h0), answer);
-      if (answer[7:0] != (HEADER_DONE | 8'h10) || answer[47:16] != {16'h544A, 8'(grid_rows), 8'h01})
+      if (answer[7:0] != (HEADER_DONE | 8'h10) || answer[47:16] != {16'h544A, 8'(grid_rows), revision})
         fail($sformatf("read with the reserved header bit came back as %h", answer));
 
       // A frame for the next node is passed on with HOP decremented and not executed
@@ -1378,7 +1400,13 @@
       int model_errors;
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("seed=%d", seed));
+      void'($value$plusargs("revision=%h", revision));
+      void'($value$plusargs("reset_placement=%d", only_placement));
       verbose = $test$plusargs("verbose");
+
+      // Ring frames take longer at a slow ring_clk, and so does every test
+      if ($value$plusargs("ring_period_ns=%f", ring_period_ns) && ring_period_ns > 12.0)
+        watchdog_cycles = longint'(watchdog_cycles * ring_period_ns / 12.0);
       rng_keys = new(seed);
       rng_dma = new(seed + 1);
       rng_out = new(seed + 2);
