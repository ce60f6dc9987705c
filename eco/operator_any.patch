diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -49,7 +49,7 @@
     "seconds": 6,
     "plusargs": [
       "+test=workload",
-      "+test=egress_half",
+      "+test=egress_half,any",
       "+test=operators,filter",
       "+test=partial,late_outer",
       "+test=burst,two_row",
diff -ruN a/model/tja_model.sv b/model/tja_model.sv
--- a/model/tja_model.sv
+++ b/model/tja_model.sv
@@ -10,6 +10,7 @@
   localparam bit [2:0] OP_LE = 3'd3;
   localparam bit [2:0] OP_GT = 3'd4;
   localparam bit [2:0] OP_GE = 3'd5;
+  localparam bit [2:0] OP_ANY = 3'd6;
 
   typedef struct packed {
     bit [2:0]  op;
@@ -45,6 +46,8 @@
       OP_LE:   return !above;
       OP_GT:   return above;
       OP_GE:   return !below;
+      // compute() has already dropped inner keys outside the filter
+      OP_ANY:  return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
diff -ruN a/rtl/tja_grid.sv b/rtl/tja_grid.sv
--- a/rtl/tja_grid.sv
+++ b/rtl/tja_grid.sv
@@ -45,14 +45,16 @@
   assign stall = |af_grid;
 
   // operator decode
+  // Code 6 (ANY) sets all three, so that every valid outer key matches every
+  // inner key that the filter passes; code 7 sets none.
   logic op_lt_q;
   logic op_eq_q;
   logic op_gt_q;
 
   always_ff @(posedge clk) begin
-    op_lt_q <= (cfg_op == 3'd1) | (cfg_op == 3'd2) | (cfg_op == 3'd3);
-    op_eq_q <= (cfg_op == 3'd0) | (cfg_op == 3'd3) | (cfg_op == 3'd5);
-    op_gt_q <= (cfg_op == 3'd1) | (cfg_op == 3'd4) | (cfg_op == 3'd5);
+    op_lt_q <= (cfg_op == 3'd1) | (cfg_op == 3'd2) | (cfg_op == 3'd3) | (cfg_op == 3'd6);
+    op_eq_q <= (cfg_op == 3'd0) | (cfg_op == 3'd3) | (cfg_op == 3'd5) | (cfg_op == 3'd6);
+    op_gt_q <= (cfg_op == 3'd1) | (cfg_op == 3'd4) | (cfg_op == 3'd5) | (cfg_op == 3'd6);
   end
 
   // metadata delay line
diff -ruN a/rtl/tja_ring.sv b/rtl/tja_ring.sv
--- a/rtl/tja_ring.sv
+++ b/rtl/tja_ring.sv
@@ -56,7 +56,7 @@
   localparam logic [7:0] ADDR_STALL_COUNT = 8'h0B;
   localparam logic [7:0] ADDR_ID          = 8'h0C;
 
-  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4A, 8'(GRID_ROWS), 8'h02};
+  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4A, 8'(GRID_ROWS), 8'h03};
 
   // input pin registers
   logic       in_take;
diff -ruN a/tb/tja_tb_env_pkg.sv b/tb/tja_tb_env_pkg.sv
--- a/tb/tja_tb_env_pkg.sv
+++ b/tb/tja_tb_env_pkg.sv
@@ -44,7 +44,7 @@
     int          grid_rows = 0;
     int          cells = 0;
     longint      watchdog_cycles = 150000;
-    bit [7:0]    revision = 8'h02;
+    bit [7:0]    revision = 8'h03;
     int          only_placement = -1;
     real         ring_period_ns = 4.0;
     bit          verbose = 1'b0;
@@ -142,6 +142,8 @@
     longint     job_first_in_cycle[$];
     longint     job_end_cycle[$];
     bit         job_stream_fault[$];
+    // beat of each job that first carried out_tlast, or -1
+    int         job_tlast_beat[$];
     beat_t      expected_beats[$];
     int         expected_job[$];
     int         jobs_ended = 0;
@@ -159,6 +161,7 @@
       job_first_in_cycle.push_back(-1);
       job_end_cycle.push_back(-1);
       job_stream_fault.push_back(1'b0);
+      job_tlast_beat.push_back(-1);
       foreach (job.beats[index]) begin
         expected_beats.push_back(job.beats[index]);
         expected_job.push_back(jobs.size() - 1);
@@ -174,6 +177,7 @@
       job_first_in_cycle.delete();
       job_end_cycle.delete();
       job_stream_fault.delete();
+      job_tlast_beat.delete();
       expected_beats.delete();
       expected_job.delete();
       received_data.delete();
@@ -217,6 +221,8 @@
           report_mismatch($sformatf("job %0d beat %0d of %0d: got data %h keep %h last %b, expected data %h keep %h last %b",
                                     job, position, jobs[job].beats.size(), bus.out_tdata & mask, bus.out_tkeep, bus.out_tlast,
                                     expected.data & mask, expected.keep, expected.last));
+        if (bus.out_tlast === 1'b1 && job_tlast_beat[job] < 0)
+          job_tlast_beat[job] = position;
         if (position == jobs[job].beats.size() - 1) begin
           jobs_ended = job + 1;
           job_end_cycle[job] = bus.core_cycle;
@@ -785,29 +791,56 @@
         check_pair_cycles(index, "pair_cycles", PAIR_CYCLES_LIMIT);
         $display("FIGURE workload_stall_cycles %0d", stalls);
       end else begin
-        bit ended;
-        int lost, duplicate, unexpected;
-        wait_job_end(index, job_budget(job), ended);
-        count_pairs(index, lost, duplicate, unexpected);
-        if (ended) begin
-          stop_on_mismatch = 1'b1;
-          finish_job(index, cycles, stalls);
-          $display("FIGURE stall_duty_pct %0.2f", 100.0 * stalls / (cycles == 0 ? 1 : cycles));
-        end
-        $display("FIGURE lost_pairs %0d", lost);
-        $display("FIGURE duplicate_pairs %0d", duplicate);
-        if (!ended || lost != 0 || duplicate != 0 || unexpected != 0 || mismatches != 0)
-          fail($sformatf("%0d lost, %0d duplicate and %0d unexpected pairs, %0d wrong beats%s", lost, duplicate, unexpected,
-                         mismatches, ended ? "" : ", and no out_tlast"));
-        if (stalls == 0)
-          fail("egress at half rate never stalled the grid");
+        finish_half_rate(index, "", cycles, stalls);
       end
     endtask
 
+    // A job behind the egress at half rate is judged by its whole pair set,
+    // so a wrong beat is counted and the run goes on to the figures. The
+    // figure names start with prefix.
+    task finish_half_rate(int index, string prefix, output bit [31:0] cycles, output bit [31:0] stalls);
+      bit ended;
+      int lost, duplicate, unexpected;
+      cycles = 0;
+      stalls = 0;
+      wait_job_end(index, job_budget(jobs[index]), ended);
+      count_pairs(index, lost, duplicate, unexpected);
+      if (ended) begin
+        stop_on_mismatch = 1'b1;
+        finish_job(index, cycles, stalls);
+        if (prefix != "")
+          $display("FIGURE %scycles %0d", prefix, cycles);
+        $display("FIGURE %sstall_duty_pct %0.2f", prefix, 100.0 * stalls / (cycles == 0 ? 1 : cycles));
+      end
+      $display("FIGURE %slost_pairs %0d", prefix, lost);
+      $display("FIGURE %sduplicate_pairs %0d", prefix, duplicate);
+      if (!ended || lost != 0 || duplicate != 0 || unexpected != 0 || mismatches != 0)
+        fail($sformatf("%0d lost, %0d duplicate and %0d unexpected pairs, %0d wrong beats%s", lost, duplicate, unexpected,
+                       mismatches, ended ? "" : job_tlast_beat[index] < 0 ? ", and no out_tlast" :
+                       $sformatf(", and out_tlast on beat %0d of %0d", job_tlast_beat[index], jobs[index].beats.size())));
+      if (stalls == 0)
+        fail("egress at half rate never stalled the grid");
+    endtask
+
+    // Every pair of a 256 x 256 block pair that the filter lets through,
+    // behind the egress at half rate
+    task run_any();
+      tja_model job = any_job(rng_keys, cells, BLOCK_KEYS, BLOCK_KEYS);
+      bit [31:0] cycles, stalls;
+      int index;
+      out_ready_percent = 50;
+      stop_on_mismatch = 1'b0;
+      $display("any: %0d of %0d inner keys pass the filter, %0d pairs", job.pairs.size() / job.outer_keys.size(),
+               job.inner_keys.size(), job.pairs.size());
+      start_job(job, plain_shape(), index);
+      finish_half_rate(index, "any_", cycles, stalls);
+    endtask
+
     task run_operators();
-      for (int signed_order = 0; signed_order < 2; signed_order++)
-        for (int op = 0; op < 8; op++)
-          run_plain(operator_job(cells, 3'(op), signed_order[0]));
+      for (int narrow = 0; narrow < 2; narrow++)
+        for (int signed_order = 0; signed_order < 2; signed_order++)
+          for (int op = 0; op < 8; op++)
+            run_plain(operator_job(cells, 3'(op), signed_order[0], narrow[0]));
     endtask
 
     task run_filter();
@@ -1380,6 +1413,7 @@
       case (name)
         "workload":    run_workload(1'b0);
         "egress_half": run_workload(1'b1);
+        "any":         run_any();
         "operators":   run_operators();
         "filter":      run_filter();
         "partial":     run_partial();
diff -ruN a/tb/tja_tb_model_check_pkg.sv b/tb/tja_tb_model_check_pkg.sv
--- a/tb/tja_tb_model_check_pkg.sv
+++ b/tb/tja_tb_model_check_pkg.sv
@@ -65,15 +65,29 @@
 
     // Every operator code on outer 3 against inner 5
     begin
-      bit expected[8] = '{0, 1, 1, 1, 0, 0, 0, 0};
+      bit expected[8] = '{0, 1, 1, 1, 0, 0, 1, 0};
       for (int op = 0; op < 8; op++)
         assert (key_match(3'(op), 0, 3, 5) == expected[op]) else begin $display("model check: operator %0d", op); errors++; end
-      assert (key_match(OP_LE, 0, 5, 5) && key_match(OP_GE, 0, 5, 5) && !key_match(OP_LT, 0, 5, 5) && !key_match(6, 0, 5, 5))
+      assert (key_match(OP_LE, 0, 5, 5) && key_match(OP_GE, 0, 5, 5) && !key_match(OP_LT, 0, 5, 5) &&
+              key_match(OP_ANY, 0, 5, 5) && !key_match(7, 0, 5, 5))
         else begin $display("model check: operators on equal keys"); errors++; end
       assert (key_match(OP_GT, 1, 1, 32'hFFFF_FFFF) && !key_match(OP_GT, 0, 1, 32'hFFFF_FFFF))
         else begin $display("model check: GT against -1"); errors++; end
     end
 
+    // ANY pairs every outer key with every inner key that the filter passes, in stream order
+    model = new(64);
+    model.config_value = make_config(OP_ANY, 1, 32'hFFFF_FFFE, 32'h3, 40, 50);
+    model.outer_keys = '{32'h8000_0000, 9};
+    model.inner_keys = '{32'hFFFF_FFFF, 4, 3, 32'hFFFF_FFFD};
+    model.compute();
+    assert (model.pairs.size() == 4 && model.pairs[0] == {32'd40, 32'd50} && model.pairs[1] == {32'd41, 32'd50} &&
+            model.pairs[2] == {32'd40, 32'd52} && model.pairs[3] == {32'd41, 32'd52})
+      else begin $display("model check: ANY with a signed filter"); errors++; end
+    model.config_value.op = 3'd7;
+    model.compute();
+    assert (model.pairs.size() == 0) else begin $display("model check: code 7"); errors++; end
+
     // Filter bounds in both orders; the filtered key keeps its position
     model = new(64);
     model.config_value = make_config(OP_NE, 1, 32'hFFFF_FFFF, 32'h1, 10, 20);
diff -ruN a/tb/tja_tb_stimulus_pkg.sv b/tb/tja_tb_stimulus_pkg.sv
--- a/tb/tja_tb_stimulus_pkg.sv
+++ b/tb/tja_tb_stimulus_pkg.sv
@@ -173,13 +173,19 @@
     return job;
   endfunction
 
-  // Extreme keys and their neighbours, the last six in a second pass
-  function automatic tja_model operator_job(int cells, bit [2:0] op, bit signed_order);
+  // Extreme keys and their neighbours, the last six in a second pass. The
+  // narrow filter passes 8 of the 16 inner keys in unsigned order (1 to
+  // 7FFFFFFF) and 10 in signed order (-2 to 5).
+  function automatic tja_model operator_job(int cells, bit [2:0] op, bit signed_order, bit narrow = 1'b0);
     tja_model job = new(cells);
     bit [31:0] extremes[$] = '{32'h0, 32'h1, 32'h2, 32'h7FFF_FFFE, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001,
                                32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'h5};
     bit [31:0] second_pass[$] = '{32'hFFFF_FFFF, 32'h0, 32'h8000_0000, 32'h7FFF_FFFF, 32'h1, 32'hFFFF_FFFE};
     job.config_value = full_range(op, signed_order, 32'h0000_1000 * op, 32'h8000_0000 + signed_order);
+    if (narrow) begin
+      job.config_value.filter_lo = signed_order ? 32'hFFFF_FFFE : 32'h0000_0001;
+      job.config_value.filter_hi = signed_order ? 32'h0000_0005 : 32'h7FFF_FFFF;
+    end
     job.outer_keys = extremes;
     while (job.outer_keys.size() < cells)
       job.outer_keys.push_back(32'h4 + job.outer_keys.size() % 3);
@@ -191,6 +197,24 @@
     return job;
   endfunction
 
+  // ANY at every key of a full block pair, signed, behind a filter of
+  // -2^30 to 2^30 - 1 that passes about half of the random inner keys.
+  // Every eighth inner key copies an outer key, so that pairs of equal keys
+  // are among those expected as well as pairs on both sides of each outer key.
+  function automatic tja_model any_job(tja_tb_random rng, int cells, int outer_length, int inner_length);
+    tja_model job = new(cells);
+    job.config_value = full_range(OP_ANY, 1'b1, 32'h0A00_0000, 32'h0B00_0000);
+    job.config_value.filter_lo = 32'hC000_0000;
+    job.config_value.filter_hi = 32'h3FFF_FFFF;
+    for (int position = 0; position < outer_length; position++)
+      job.outer_keys.push_back(rng.next());
+    for (int position = 0; position < inner_length; position++)
+      job.inner_keys.push_back(position % 8 == 0 && outer_length > 0 ? job.outer_keys[(5 * position) % outer_length]
+                                                                      : rng.next());
+    job.compute();
+    return job;
+  endfunction
+
   // Inner keys at and around the bounds; NE against outer keys that no inner key equals
   function automatic tja_model filter_job(int cells, bit signed_order, bit [31:0] filter_lo, bit [31:0] filter_hi);
     tja_model job = new(cells);
@@ -409,8 +433,14 @@
     int inner_length = rng.chance(6) ? 0 : rng.range(1, 600);
     int key_range = rng.chance(50) ? rng.range(2, 64) : 0;
     int filter_draw = rng.below(100);
-    // codes 6 and 7 match nothing, so they are drawn less often
-    job.config_value = full_range(rng.chance(10) ? 3'(rng.range(6, 7)) : 3'(rng.below(6)), rng.chance(50), rng.next(), rng.next());
+    // codes 6 (ANY) and 7 (no match) are drawn less often. One draw a
+    // statement: the order in which a call's arguments are evaluated differs
+    // between simulators, and so would the operators drawn.
+    bit [2:0] op = rng.chance(10) ? 3'(rng.range(6, 7)) : 3'(rng.below(6));
+    bit signed_order = rng.chance(50);
+    bit [31:0] outer_base = rng.next();
+    bit [31:0] inner_base = rng.next();
+    job.config_value = full_range(op, signed_order, outer_base, inner_base);
     if (filter_draw >= 85) begin
       job.config_value.filter_lo = 32'h10;
       job.config_value.filter_hi = 32'h0F;
