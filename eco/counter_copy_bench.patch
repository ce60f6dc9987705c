diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -54,10 +54,10 @@
       "+test=partial,late_outer",
       "+test=burst,two_row",
       "+test=merge_next,job_end",
-      "+test=core_reset",
+      "+test=core_reset,copy_reset",
       "+test=core_reset +ring_period_ns=12",
-      "+test=core_reset +ring_period_ns=16",
-      "+test=core_reset +ring_period_ns=40",
+      "+test=core_reset,copy_reset +ring_period_ns=16",
+      "+test=core_reset,copy_reset +ring_period_ns=40",
       "+test=ring_reset",
       "+test=random"
     ]
diff -ruN a/tb/tja_tb_env_pkg.sv b/tb/tja_tb_env_pkg.sv
--- a/tb/tja_tb_env_pkg.sv
+++ b/tb/tja_tb_env_pkg.sv
@@ -44,7 +44,7 @@
     int          grid_rows = 0;
     int          cells = 0;
     longint      watchdog_cycles = 150000;
-    bit [7:0]    revision = 8'h03;
+    bit [7:0]    revision = 8'h04;
     int          only_placement = -1;
     real         ring_period_ns = 4.0;
     bit          verbose = 1'b0;
@@ -1150,6 +1150,110 @@
       last_stalls = stalls;
     endtask
 
+    // Four-cycle core resets swept across a job's last beat. core_rst_n falls
+    // at the falling edge k core cycles after the one at which the bench sees
+    // the out_tlast beat go out, for every k from COPY_RESET_BEFORE cycles
+    // before it to four ring periods and 10 core cycles after it. Each job
+    // has 24 or 6 pairs, whichever PAIR_COUNT does not read, so a copy
+    // shows. Once CORE_IN_RESET
+    // and START_PENDING read 0, PAIR_COUNT, CYCLE_COUNT and STALL_COUNT must
+    // hold the figures of the job whose last beat went out, or those they
+    // held before the reset; if the last beat did not go out, the latter.
+    localparam int COPY_RESET_BEFORE = 4;
+
+    task run_copy_reset();
+      tja_model shapes[2];
+      bit [31:0] figures[2][3];   // pairs, cycles, stalls of each job without a reset
+      longint tail[2];            // core cycles from a job's first output beat to its last
+      bit [31:0] held[3], after[3], cycles, stalls, status;
+      int last_offset = int'($ceil(4.0 * ring_period_ns / 0.833333)) + 10;
+      int copied = 0, kept = 0, index, attempts;
+      bit ended;
+
+      shapes[0] = early_pairs_job(cells, 24);
+      shapes[1] = early_pairs_job(cells, 6);
+      for (int shape = 0; shape < 2; shape++) begin
+        start_job(shapes[shape], plain_shape(), index);
+        finish_job(index, cycles, stalls);
+        figures[shape] = '{shapes[shape].pairs.size(), cycles, stalls};
+        tail[shape] = job_end_cycle[index] - received_cycle[job_first_beat[index]];
+      end
+      held = figures[1];
+
+      // Each reset takes a job, the reset flag and a few ring frames, which
+      // the run's watchdog does not allow for
+      watchdog_cycles = bus.core_cycle + longint'(COPY_RESET_BEFORE + last_offset + 2) * (3000 + int'(400.0 * ring_period_ns));
+
+      for (int offset = -COPY_RESET_BEFORE; offset <= last_offset; offset++) begin
+        int shape = held[0] == figures[0][0] ? 1 : 0;
+        longint first;
+        start_job(shapes[shape], plain_shape(), index);
+        attempts = 0;
+        while (received_data.size() <= job_first_beat[index]) begin
+          @(negedge bus.core_clk);
+          if (++attempts > job_budget(shapes[shape]))
+            fail($sformatf("copy reset at %0d: no output beat", offset));
+        end
+        first = received_cycle[job_first_beat[index]];
+        if (offset < 0) begin
+          while (bus.core_cycle < first + tail[shape] + offset)
+            @(negedge bus.core_clk);
+        end else begin
+          attempts = 0;
+          while (jobs_ended <= index) begin
+            @(negedge bus.core_clk);
+            if (++attempts > job_budget(shapes[shape]))
+              fail($sformatf("copy reset at %0d: out_tlast not seen", offset));
+          end
+          while (bus.core_cycle < job_end_cycle[index] + offset)
+            @(negedge bus.core_clk);
+        end
+
+        // The last beat may still go out before the reset takes hold
+        bus.next_core_rst_n = 1'b0;
+        dma_abort = 1'b1;
+        repeat (3) @(negedge bus.core_clk);
+        if (bus.in_tready !== 1'b0 || bus.out_tvalid !== 1'b0)
+          fail($sformatf("in_tready %b, out_tvalid %b three edges into copy reset %0d", bus.in_tready, bus.out_tvalid,
+                         offset));
+        ended = jobs_ended > index;
+        clear_jobs();
+        idle_expected = 1'b1;
+        repeat (SHORT_RESET_CYCLES - 3) @(negedge bus.core_clk);
+        bus.next_core_rst_n = 1'b1;
+        dma_abort = 1'b0;
+
+        // Past the reset flag, which lasts at least 130 core cycles
+        repeat (140) @(negedge bus.core_clk);
+        attempts = 0;
+        do begin
+          ring_read(REG_STATUS, status);
+          if (++attempts > 50)
+            fail($sformatf("copy reset at %0d: STATUS %h, CORE_IN_RESET or START_PENDING still set", offset, status));
+        end while ((status & (CORE_IN_RESET | START_PENDING)) != 0);
+        ring_read(REG_PAIR_COUNT, after[0]);
+        ring_read(REG_CYCLE_COUNT, after[1]);
+        ring_read(REG_STALL_COUNT, after[2]);
+        if (verbose)
+          $display("copy reset at %0d: last beat %s, copies %0d %0d %0d, before %0d %0d %0d", offset,
+                   ended ? "out" : "not out", after[0], after[1], after[2], held[0], held[1], held[2]);
+        if (after != held && !(ended && after == figures[shape]))
+          fail($sformatf("copy reset at %0d (last beat %s): PAIR_COUNT %0d, CYCLE_COUNT %0d, STALL_COUNT %0d; the job's figures %0d, %0d, %0d, before the reset %0d, %0d, %0d",
+                         offset, ended ? "out" : "not out", after[0], after[1], after[2],
+                         figures[shape][0], figures[shape][1], figures[shape][2], held[0], held[1], held[2]));
+        if (after != held)
+          copied++;
+        else
+          kept++;
+        held = after;
+      end
+      $display("copy reset: %0d resets from %0d to %0d core cycles after the last beat at a %0.1f ns ring period, %0d copied, %0d kept",
+               COPY_RESET_BEFORE + last_offset + 1, -COPY_RESET_BEFORE, last_offset, ring_period_ns, copied, kept);
+
+      // A last job without a reset, so that DONE reads 1 at the end of the run
+      run_plain(shapes[0]);
+    endtask
+
     task run_ring_reset();
       tja_model first_job = equal_keys_job(rng_keys, cells, 60, 80, 8);
       tja_model long_job = workload_job(rng_keys, cells, 256, 1024);
@@ -1422,6 +1526,7 @@
         "two_row":     run_two_row();
         "merge_next":  run_merge_next();
         "core_reset":  run_core_reset();
+        "copy_reset":  run_copy_reset();
         "ring_reset":  run_ring_reset();
         "job_end":     run_job_end();
         "random":      run_random();
