// Bench environment of pipal_tja

package tja_tb_env_pkg;
  import tja_model_pkg::*;
  import tja_tb_random_pkg::*;
  import tja_tb_stimulus_pkg::*;
  import tja_tb_model_check_pkg::*;

  class tja_tb_env;

    // register map
    localparam bit [7:0] REG_CTRL        = 8'h00;
    localparam bit [7:0] REG_STATUS      = 8'h01;
    localparam bit [7:0] REG_OPERATOR    = 8'h02;
    localparam bit [7:0] REG_FILTER_LO   = 8'h03;
    localparam bit [7:0] REG_FILTER_HI   = 8'h04;
    localparam bit [7:0] REG_OUTER_BASE  = 8'h05;
    localparam bit [7:0] REG_INNER_BASE  = 8'h06;
    localparam bit [7:0] REG_OUTER_LEN   = 8'h07;
    localparam bit [7:0] REG_INNER_LEN   = 8'h08;
    localparam bit [7:0] REG_PAIR_COUNT  = 8'h09;
    localparam bit [7:0] REG_CYCLE_COUNT = 8'h0A;
    localparam bit [7:0] REG_STALL_COUNT = 8'h0B;
    localparam bit [7:0] REG_ID          = 8'h0C;

    localparam bit [31:0] BUSY            = 32'h01;
    localparam bit [31:0] DONE            = 32'h02;
    localparam bit [31:0] START_PENDING   = 32'h04;
    localparam bit [31:0] CORE_IN_RESET   = 32'h08;
    localparam bit [31:0] CORE_RESET_SEEN = 32'h10;
    localparam bit [31:0] STREAM_ERROR    = 32'h20;
    localparam bit [31:0] JOB_STATE       = BUSY | DONE | START_PENDING;

    localparam bit [7:0] HEADER_WRITE = 8'h80;
    localparam bit [7:0] HEADER_DONE  = 8'h40;

    localparam int PAIR_CYCLES_LIMIT = 1056;

    virtual tja_tb_if bus;

    // run settings
    string       test_name = "";
    int unsigned seed = 1;
    int          grid_rows = 0;
    int          cells = 0;
    longint      watchdog_cycles = 150000;
    bit          verbose = 1'b0;
    int          starting_job = -1;

    tja_tb_random rng_keys;
    tja_tb_random rng_dma;
    tja_tb_random rng_out;
    tja_tb_random rng_ring;

    task fail(string message);
      $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, bus.core_cycle, $realtime);
      $finish;
    endtask

    // Reset tracking

    bit core_live = 1'b0;        // core outputs are judged
    bit ring_live = 1'b0;        // ring outputs are judged
    int core_low_edges = 0;
    int core_high_edges = 0;
    int ring_low_edges = 0;
    int ring_high_edges = 0;
    bit core_quiet = 1'b0;
    bit ring_quiet = 1'b0;
    realtime ring_rise_time = 0.0;
    realtime ring_period = 0.0;

    task count_core_edges();
      forever begin
        @(posedge bus.core_clk);
        if (bus.core_cycle > watchdog_cycles)
          fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));
        if (bus.core_rst_n === 1'b0) begin
          core_low_edges++;
          core_high_edges = 0;
        end else begin
          core_low_edges = 0;
          if (core_high_edges < 1000000)
            core_high_edges++;
        end
      end
    endtask

    task count_ring_edges();
      forever begin
        @(posedge bus.ring_clk);
        if (ring_rise_time > 0.0)
          ring_period = $realtime - ring_rise_time;
        ring_rise_time = $realtime;
        if (bus.ring_rst_n === 1'b0) begin
          ring_low_edges++;
          ring_high_edges = 0;
        end else begin
          ring_low_edges = 0;
          if (ring_high_edges < 1000000)
            ring_high_edges++;
        end
      end
    endtask

    // Outputs are low from the third edge after the pin falls until the third
    // edge after it rises. The bench moves reset pins at falling edges only.
    task watch_core_reset();
      forever begin
        @(negedge bus.core_clk);
        if (bus.core_rst_n === 1'b0 && core_low_edges >= 3)
          core_quiet = 1'b1;
        else if (bus.core_rst_n === 1'b1 && core_high_edges >= 3)
          core_quiet = 1'b0;
        if (core_quiet && (bus.in_tready !== 1'b0 || bus.out_tvalid !== 1'b0))
          fail($sformatf("in_tready %b, out_tvalid %b during core reset (edge %0d after the pin fell, %0d after it rose)",
                         bus.in_tready, bus.out_tvalid, core_low_edges, core_high_edges));
      end
    endtask

    task watch_ring_reset();
      forever begin
        @(negedge bus.ring_clk);
        if (bus.ring_rst_n === 1'b0 && ring_low_edges >= 3)
          ring_quiet = 1'b1;
        else if (bus.ring_rst_n === 1'b1 && ring_high_edges >= 3)
          ring_quiet = 1'b0;
        if (ring_quiet && (bus.ring_in_ready !== 1'b0 || bus.ring_out_valid !== 1'b0))
          fail($sformatf("ring_in_ready %b, ring_out_valid %b during ring reset (edge %0d after the pin fell, %0d after it rose)",
                         bus.ring_in_ready, bus.ring_out_valid, ring_low_edges, ring_high_edges));
      end
    endtask

    // Jobs and expected beats

    tja_model   jobs[$];
    int         job_first_beat[$];
    longint     job_start_cycle[$];
    longint     job_first_in_cycle[$];
    longint     job_end_cycle[$];
    bit         job_stream_fault[$];
    beat_t      expected_beats[$];
    int         expected_job[$];
    int         jobs_ended = 0;

    bit [127:0] received_data[$];
    bit [15:0]  received_keep[$];
    longint     received_cycle[$];
    int         mismatches = 0;
    bit         stop_on_mismatch = 1'b1;

    function int add_job(tja_model job);
      jobs.push_back(job);
      job_first_beat.push_back(expected_beats.size());
      job_start_cycle.push_back(-1);
      job_first_in_cycle.push_back(-1);
      job_end_cycle.push_back(-1);
      job_stream_fault.push_back(1'b0);
      foreach (job.beats[index]) begin
        expected_beats.push_back(job.beats[index]);
        expected_job.push_back(jobs.size() - 1);
      end
      return jobs.size() - 1;
    endfunction

    // A core reset aborts every job, so the books start again
    task clear_jobs();
      jobs.delete();
      job_first_beat.delete();
      job_start_cycle.delete();
      job_first_in_cycle.delete();
      job_end_cycle.delete();
      job_stream_fault.delete();
      expected_beats.delete();
      expected_job.delete();
      received_data.delete();
      received_keep.delete();
      received_cycle.delete();
      jobs_ended = 0;
    endtask

    function bit [127:0] data_mask(bit [15:0] keep);
      case (keep)
        16'hFFFF: return '1;
        16'h00FF: return {64'h0, {64{1'b1}}};
        default:  return '0;
      endcase
    endfunction

    task report_mismatch(string message);
      mismatches++;
      if (mismatches <= 3)
        $display("mismatch %0d: %s", mismatches, message);
      if (stop_on_mismatch)
        fail(message);
    endtask

    task receive_beat();
      int index = received_data.size();
      received_data.push_back(bus.out_tdata);
      received_keep.push_back(bus.out_tkeep);
      received_cycle.push_back(bus.core_cycle);

      if (index >= expected_beats.size()) begin
        report_mismatch($sformatf("extra beat %0d (data %h, keep %h, last %b) after the expected %0d",
                                  index, bus.out_tdata, bus.out_tkeep, bus.out_tlast, expected_beats.size()));
      end else begin
        beat_t expected = expected_beats[index];
        int job = expected_job[index];
        int position = index - job_first_beat[job];
        bit [127:0] mask = data_mask(expected.keep);
        if (bus.out_tkeep !== expected.keep || bus.out_tlast !== expected.last || ((bus.out_tdata ^ expected.data) & mask) != 0 ||
            $isunknown(bus.out_tdata & mask))
          report_mismatch($sformatf("job %0d beat %0d of %0d: got data %h keep %h last %b, expected data %h keep %h last %b",
                                    job, position, jobs[job].beats.size(), bus.out_tdata & mask, bus.out_tkeep, bus.out_tlast,
                                    expected.data & mask, expected.keep, expected.last));
        if (position == jobs[job].beats.size() - 1) begin
          jobs_ended = job + 1;
          job_end_cycle[job] = bus.core_cycle;
        end
      end
    endtask

    // Egress consumer

    int         out_ready_percent = 100;
    bit         out_force_low = 1'b0;
    bit         idle_expected = 1'b0;
    bit         out_waiting = 1'b0;
    bit [127:0] out_held_data = '0;
    bit [15:0]  out_held_keep = '0;
    bit         out_held_last = 1'b0;

    // Outputs change at the rising edge, so at the falling edge we see what
    // the next rising edge will sample, and out_tready set here meets it.
    task consume_egress();
      bit ready;
      bit [127:0] mask;
      forever begin
        @(negedge bus.core_clk);
        ready = !out_force_low && (out_ready_percent >= 100 || rng_out.chance(out_ready_percent));
        if (core_live) begin
          if ($isunknown(bus.out_tvalid) || $isunknown(bus.in_tready))
            fail($sformatf("out_tvalid %b, in_tready %b after reset", bus.out_tvalid, bus.in_tready));
          if (idle_expected && (bus.out_tvalid || bus.in_tready))
            fail($sformatf("out_tvalid %b, in_tready %b while no job may run", bus.out_tvalid, bus.in_tready));
          if (out_waiting) begin
            mask = data_mask(out_held_keep);
            if (!bus.out_tvalid)
              fail("out_tvalid fell before its beat was taken");
            else if (bus.out_tkeep !== out_held_keep || bus.out_tlast !== out_held_last || ((bus.out_tdata ^ out_held_data) & mask) != 0)
              fail("out_tdata, out_tkeep or out_tlast changed while the beat waited");
          end
          bus.next_out_tready = ready;
          if (bus.out_tvalid && ready)
            receive_beat();
          if (verbose && bus.out_tvalid && ready)
            $display("%0d: egress beat keep %h last %b", bus.core_cycle, bus.out_tkeep, bus.out_tlast);
          out_waiting = bus.out_tvalid && !ready;
          out_held_data = bus.out_tdata;
          out_held_keep = bus.out_tkeep;
          out_held_last = bus.out_tlast;
        end else begin
          bus.next_out_tready = ready;
          out_waiting = 1'b0;
        end
      end
    endtask

    // Scan DMA

    tja_model   dma_jobs[$];
    dma_shape_t dma_shapes[$];
    int         dma_indices[$];
    bit         dma_abort = 1'b0;
    longint     in_beats_taken = 0;

    // Leaves the caller at a falling edge; returns early on an abort
    task send_beat(in_beat_t beat, int job, dma_shape_t shape);
      if (shape.gap_percent > 0 && rng_dma.chance(shape.gap_percent)) begin
        bus.next_in_tvalid = 1'b0;
        repeat (rng_dma.range(1, shape.gap_max)) @(negedge bus.core_clk);
      end
      bus.next_in_tvalid = 1'b1;
      bus.next_in_tdata = beat.data;
      bus.next_in_tkeep = beat.keep;
      bus.next_in_tlast = beat.last;
      bus.next_in_tuser = beat.user;
      forever begin
        if (dma_abort)
          break;
        if (core_live && bus.in_tready === 1'b1) begin
          if (job_start_cycle[job] < 0)
            fail($sformatf("ingress took a beat of job %0d before its START frame was complete", job));
          if (job > jobs_ended)
            fail($sformatf("ingress took a beat of job %0d before job %0d ended", job, job - 1));
          if (job_first_in_cycle[job] < 0)
            job_first_in_cycle[job] = bus.core_cycle;
          if (verbose)
            $display("%0d: ingress beat keep %h last %b user %b", bus.core_cycle, beat.keep, beat.last, beat.user);
          in_beats_taken++;
          @(negedge bus.core_clk);
          break;
        end
        @(negedge bus.core_clk);
      end
      bus.next_in_tvalid = 1'b0;
    endtask

    task send_block(tja_model job, int index, int first, int length, bit user, bit wrong_user, int extra,
                    dma_shape_t shape);
      bit [31:0] keys[$];
      in_beat_t beats[$];
      for (int position = first; position < first + length; position++)
        keys.push_back(user ? job.inner_keys[position] : job.outer_keys[position]);
      // surplus keys copy inner keys, so they would match if they were taken
      for (int position = 0; position < extra; position++)
        keys.push_back(job.inner_keys.size() > 0 ? job.inner_keys[position % job.inner_keys.size()] : 32'h0);
      block_beats(rng_dma, keys, user, shape, beats);
      if (verbose)
        $display("%0d: DMA sends block of %0d keys in %0d beats, tuser %0d", bus.core_cycle, keys.size(), beats.size(), user);
      if (wrong_user)
        beats[0].user = !user;
      foreach (beats[beat]) begin
        if (dma_abort)
          return;
        send_beat(beats[beat], index, shape);
      end
    endtask

    task feed_job(tja_model job, int index, dma_shape_t shape);
      int outer_blocks = block_count(job.outer_keys.size());
      int inner_blocks = block_count(job.inner_keys.size());
      int stream_block = 0;
      if (outer_blocks == 0 || inner_blocks == 0)
        return;
      for (int outer_block = 0; outer_block < outer_blocks; outer_block++) begin
        if (outer_block == shape.pause_outer_block)
          repeat (shape.pause_cycles) begin
            if (dma_abort)
              return;
            @(negedge bus.core_clk);
          end
        send_block(job, index, outer_block * BLOCK_KEYS, block_length(job.outer_keys.size(), outer_block), 1'b0,
                   stream_block == shape.wrong_user_block, outer_block == shape.extra_keys_block ? shape.extra_keys : 0, shape);
        stream_block++;
        for (int inner_block = 0; inner_block < inner_blocks; inner_block++) begin
          if (dma_abort)
            return;
          send_block(job, index, inner_block * BLOCK_KEYS, block_length(job.inner_keys.size(), inner_block), 1'b1,
                     stream_block == shape.wrong_user_block, 0, shape);
          stream_block++;
        end
      end
    endtask

    task run_dma();
      @(negedge bus.core_clk);
      forever begin
        if (dma_abort) begin
          dma_jobs.delete();
          dma_shapes.delete();
          dma_indices.delete();
          bus.next_in_tvalid = 1'b0;
          @(negedge bus.core_clk);
        end else if (dma_jobs.size() == 0) begin
          @(negedge bus.core_clk);
        end else begin
          feed_job(dma_jobs[0], dma_indices[0], dma_shapes[0]);
          if (dma_jobs.size() != 0 && !dma_abort) begin
            if (dma_jobs[0].outer_keys.size() == 0 || dma_jobs[0].inner_keys.size() == 0)
              @(negedge bus.core_clk);
            void'(dma_jobs.pop_front());
            void'(dma_shapes.pop_front());
            void'(dma_indices.pop_front());
          end
        end
      end
    endtask

    // Ring host

    typedef bit [47:0] frame_t;   // byte k in bits 8k+7:8k

    frame_t     ring_frames[$];
    bit [7:0]   ring_partial[$];
    int         ring_ready_percent = 100;
    int         ring_gap_percent = 0;
    bit         ring_waiting = 1'b0;
    bit [9:0]   ring_held = '0;

    task watch_ring();
      bit ready;
      forever begin
        @(negedge bus.ring_clk);
        ready = ring_ready_percent >= 100 || rng_ring.chance(ring_ready_percent);
        if (ring_live) begin
          if ($isunknown(bus.ring_out_valid) || $isunknown(bus.ring_in_ready))
            fail($sformatf("ring_out_valid %b, ring_in_ready %b after reset", bus.ring_out_valid, bus.ring_in_ready));
          if (ring_waiting && (!bus.ring_out_valid || {bus.ring_out_data, bus.ring_out_first, bus.ring_out_last} !== ring_held))
            fail("ring_out changed while its byte waited");
          bus.next_ring_out_ready = ready;
          if (bus.ring_out_valid && ready)
            receive_ring_byte();
          ring_waiting = bus.ring_out_valid && !ready;
          ring_held = {bus.ring_out_data, bus.ring_out_first, bus.ring_out_last};
        end else begin
          bus.next_ring_out_ready = ready;
          ring_waiting = 1'b0;
          ring_partial.delete();
        end
      end
    endtask

    task receive_ring_byte();
      if ($isunknown({bus.ring_out_data, bus.ring_out_first, bus.ring_out_last}))
        fail("unknown ring_out byte");
      if (bus.ring_out_first && ring_partial.size() != 0)
        fail($sformatf("ring_out: frame cut after %0d bytes", ring_partial.size()));
      if (!bus.ring_out_first && ring_partial.size() == 0)
        fail("ring_out: byte without ring_out_first");
      ring_partial.push_back(bus.ring_out_data);
      if (bus.ring_out_last) begin
        frame_t frame = '0;
        if (ring_partial.size() != 6)
          fail($sformatf("ring_out: frame of %0d bytes", ring_partial.size()));
        foreach (ring_partial[index])
          frame[8 * index +: 8] = ring_partial[index];
        ring_frames.push_back(frame);
        ring_partial.delete();
      end else if (ring_partial.size() == 6) begin
        fail("ring_out: sixth byte without ring_out_last");
      end
    endtask

    // Leaves the caller at a falling edge of ring_clk
    task ring_send_byte(bit [7:0] data, bit first, bit last);
      int waited = 0;
      if (ring_gap_percent > 0 && rng_ring.chance(ring_gap_percent)) begin
        bus.next_ring_in_valid = 1'b0;
        repeat (rng_ring.range(1, 3)) @(negedge bus.ring_clk);
      end
      bus.next_ring_in_valid = 1'b1;
      bus.next_ring_in_data = data;
      bus.next_ring_in_first = first;
      bus.next_ring_in_last = last;
      forever begin
        if (ring_live && bus.ring_in_ready === 1'b1) begin
          @(negedge bus.ring_clk);
          break;
        end
        @(negedge bus.ring_clk);
        if (++waited > 1000)
          fail("ring_in_ready stayed low for 1000 ring cycles");
      end
      bus.next_ring_in_valid = 1'b0;
      bus.next_ring_in_first = 1'b0;
      bus.next_ring_in_last = 1'b0;
    endtask

    function frame_t make_frame(bit [7:0] header, bit [7:0] address, bit [31:0] data);
      return {data, address, header};
    endfunction

    task ring_send_frame(frame_t frame);
      for (int index = 0; index < 6; index++)
        ring_send_byte(frame[8 * index +: 8], index == 0, index == 5);
    endtask

    task ring_receive(output frame_t frame);
      int waited = 0;
      while (ring_frames.size() == 0) begin
        @(negedge bus.ring_clk);
        waited++;
        if (waited > 400)
          fail("no frame came back on the ring");
      end
      frame = ring_frames.pop_front();
    endtask

    task ring_exchange(frame_t frame, output frame_t answer);
      @(negedge bus.ring_clk);
      if (ring_frames.size() != 0)
        fail($sformatf("unexpected ring frame %h", ring_frames[0]));
      ring_send_frame(frame);
      if (frame[7:0] == HEADER_WRITE && frame[15:8] == REG_CTRL && frame[16] && starting_job >= 0) begin
        job_start_cycle[starting_job] = bus.core_cycle;
        starting_job = -1;
      end
      ring_receive(answer);
    endtask

    task ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value, output bit error);
      frame_t answer;
      bit [7:0] header;
      ring_exchange(make_frame(write ? HEADER_WRITE : 8'h00, address, data), answer);
      header = answer[7:0];
      if (header[6] !== 1'b1 || header[7] !== write || header[4] !== 1'b0 || header[3:0] !== 4'h0 || answer[15:8] !== address)
        fail($sformatf("ring answer %h to %s of 0x%02h", answer, write ? "write" : "read", address));
      error = header[5];
      value = answer[47:16];
      if (verbose)
        $display("%0d: ring %0s 0x%02h data %h, error %0d", bus.core_cycle, write ? "write" : "read", address, value, error);
      if (write && value !== data)
        fail($sformatf("ring write of 0x%02h came back with data %h instead of %h", address, value, data));
      if (!write && error && value !== 0)
        fail($sformatf("refused read of 0x%02h returned data %h", address, value));
    endtask

    task ring_read(bit [7:0] address, output bit [31:0] value);
      bit error;
      ring_access(1'b0, address, 32'h0, value, error);
      if (error)
        fail($sformatf("read of register 0x%02h returned ERROR", address));
    endtask

    task ring_write(bit [7:0] address, bit [31:0] data);
      bit [31:0] value;
      bit error;
      ring_access(1'b1, address, data, value, error);
      if (error)
        fail($sformatf("write of register 0x%02h returned ERROR", address));
    endtask

    task ring_expect_error(bit write, bit [7:0] address, bit [31:0] data, string why);
      bit [31:0] value;
      bit error;
      ring_access(write, address, data, value, error);
      if (!error)
        fail($sformatf("%s: %s of 0x%02h was not refused", why, write ? "write" : "read", address));
    endtask

    task ring_expect_silence(int cycles);
      repeat (cycles) @(negedge bus.ring_clk);
      if (ring_frames.size() != 0)
        fail($sformatf("unexpected ring frame %h", ring_frames[0]));
    endtask

    // Configuration and job control

    bit [31:0] register_copy[256];
    bit        register_known[256];

    task write_register(bit [7:0] address, bit [31:0] value);
      if (!register_known[address] || register_copy[address] != value) begin
        ring_write(address, value);
        register_copy[address] = value;
        register_known[address] = 1'b1;
      end
    endtask

    task check_status(bit [31:0] want, bit [31:0] care, string when);
      bit [31:0] status;
      ring_read(REG_STATUS, status);
      if (((status ^ want) & care) != 0 || status[31:6] != 0)
        fail($sformatf("STATUS %h %s, expected %h under mask %h", status, when, want, care));
    endtask

    task wait_start_taken();
      bit [31:0] status;
      for (int attempt = 0; attempt < 2000; attempt++) begin
        ring_read(REG_STATUS, status);
        if ((status & START_PENDING) == 0)
          return;
      end
      fail("START_PENDING never cleared");
    endtask

    task write_config(tja_model job);
      write_register(REG_OPERATOR, {28'h0, job.config_value.signed_order, job.config_value.op});
      write_register(REG_FILTER_LO, job.config_value.filter_lo);
      write_register(REG_FILTER_HI, job.config_value.filter_hi);
      write_register(REG_OUTER_BASE, job.config_value.outer_base);
      write_register(REG_INNER_BASE, job.config_value.inner_base);
      write_register(REG_OUTER_LEN, job.outer_keys.size());
      write_register(REG_INNER_LEN, job.inner_keys.size());
    endtask

    // A wrong tuser or a block of more than 256 keys must set STREAM_ERROR
    function bit stream_fault(tja_model job, dma_shape_t shape);
      int outer_blocks = block_count(job.outer_keys.size());
      int blocks = outer_blocks * (1 + block_count(job.inner_keys.size()));
      if (block_count(job.inner_keys.size()) == 0)
        return 1'b0;
      return (shape.wrong_user_block >= 0 && shape.wrong_user_block < blocks) ||
             (shape.extra_keys > 0 && shape.extra_keys_block >= 0 && shape.extra_keys_block < outer_blocks &&
              block_length(job.outer_keys.size(), shape.extra_keys_block) == BLOCK_KEYS);
    endfunction

    // Beats of the first blocks of a job's stream, four keys a beat
    function int stream_beats(tja_model job, int blocks);
      int inner_blocks = block_count(job.inner_keys.size());
      int beats = 0;
      for (int block = 0; block < blocks; block++) begin
        int outer_block = block / (inner_blocks + 1);
        int inner_block = block % (inner_blocks + 1) - 1;
        int length = inner_block < 0 ? block_length(job.outer_keys.size(), outer_block)
                                     : block_length(job.inner_keys.size(), inner_block);
        beats += length == 0 ? 1 : (length + 3) / 4;
      end
      return beats;
    endfunction

    task queue_job(tja_model job, dma_shape_t shape, output int index);
      index = add_job(job);
      job_stream_fault[index] = stream_fault(job, shape);
      dma_jobs.push_back(job);
      dma_shapes.push_back(shape);
      dma_indices.push_back(index);
    endtask

    task start_job(tja_model job, dma_shape_t shape, output int index);
      wait_start_taken();
      write_config(job);
      queue_job(job, shape, index);
      write_start(index);
    endtask

    // The job's start cycle is taken when the last byte of its START frame has gone in
    task write_start(int index);
      idle_expected = 1'b0;
      starting_job = index;
      ring_write(REG_CTRL, 32'h1);
    endtask

    // Time a job may take: every block pair, every beat at the consumer's rate, and slack
    function longint job_budget(tja_model job);
      longint ready = out_ready_percent < 10 ? 10 : out_ready_percent;
      return 3000 + 1400 * job.block_pairs() + 300 * block_count(job.inner_keys.size()) +
             (longint'(job.beats.size()) * 300) / ready + 3 * job.outer_keys.size() + 3 * job.inner_keys.size();
    endfunction

    task wait_job_end(int index, longint budget, output bit ended);
      longint waited = 0;
      ended = 1'b1;
      while (jobs_ended <= index) begin
        @(negedge bus.core_clk);
        waited++;
        if (waited > budget) begin
          ended = 1'b0;
          return;
        end
      end
    endtask

    task finish_job(int index, output bit [31:0] cycles, output bit [31:0] stalls);
      bit ended;
      bit [31:0] pairs;
      tja_model job = jobs[index];
      wait_job_end(index, job_budget(job), ended);
      if (!ended)
        fail($sformatf("job %0d: out_tlast not seen; %0d of its %0d beats arrived", index,
                       received_data.size() - job_first_beat[index], job.beats.size()));
      cycles = 0;
      stalls = 0;
      if (index != jobs.size() - 1)
        return;
      repeat (12) @(negedge bus.ring_clk);
      check_status(job_stream_fault[index] ? DONE | STREAM_ERROR : DONE, JOB_STATE | STREAM_ERROR,
                   $sformatf("after job %0d", index));
      ring_read(REG_PAIR_COUNT, pairs);
      ring_read(REG_CYCLE_COUNT, cycles);
      ring_read(REG_STALL_COUNT, stalls);
      if (pairs != job.pairs.size())
        fail($sformatf("job %0d: PAIR_COUNT %0d, the model gives %0d", index, pairs, job.pairs.size()));
      if (cycles > job_end_cycle[index] - job_start_cycle[index] + 2 || cycles < job.beats.size() ||
          (job_first_in_cycle[index] >= 0 && cycles + 2 < job_end_cycle[index] - job_first_in_cycle[index]))
        fail($sformatf("job %0d: CYCLE_COUNT %0d outside the %0d cycles from START to the last beat", index, cycles,
                       job_end_cycle[index] - job_start_cycle[index]));
      if (stalls > cycles)
        fail($sformatf("job %0d: STALL_COUNT %0d above CYCLE_COUNT %0d", index, stalls, cycles));
    endtask

    task run_job(tja_model job, dma_shape_t shape, output bit [31:0] cycles, output bit [31:0] stalls);
      int index;
      start_job(job, shape, index);
      finish_job(index, cycles, stalls);
    endtask

    task run_plain(tja_model job);
      bit [31:0] cycles, stalls;
      run_job(job, plain_shape(), cycles, stalls);
    endtask

    // Mean cycles between the first output pairs of consecutive block pairs
    function real pair_cycles(int index);
      tja_model job = jobs[index];
      int count = job.block_pair_first.size();
      longint first, last;
      if (count < 2)
        return -1.0;
      foreach (job.block_pair_first[pair])
        if (job.block_pair_first[pair] < 0)
          return -1.0;
      first = received_cycle[job_first_beat[index] + job.block_pair_first[0] / 2];
      last = received_cycle[job_first_beat[index] + job.block_pair_first[count - 1] / 2];
      return real'(last - first) / real'(count - 1);
    endfunction

    task check_pair_cycles(int index, string figure, int limit);
      real mean = pair_cycles(index);
      if (mean < 0)
        fail($sformatf("job %0d has a block pair without pairs, so %s cannot be measured", index, figure));
      $display("FIGURE %s %0.1f", figure, mean);
      if (mean > limit)
        fail($sformatf("%s %0.1f above %0d", figure, mean, limit));
    endtask

    // Lost, duplicate and unexpected pairs of a job against the model
    task count_pairs(int index, output int lost, output int duplicate, output int unexpected);
      int seen[bit [63:0]];
      tja_model job = jobs[index];
      lost = 0;
      duplicate = 0;
      unexpected = 0;
      foreach (job.pairs[pair])
        seen[job.pairs[pair]] = 0;
      for (int beat = job_first_beat[index]; beat < received_data.size(); beat++) begin
        int count = received_keep[beat] == 16'hFFFF ? 2 : received_keep[beat] == 16'h00FF ? 1 : 0;
        for (int half = 0; half < count; half++) begin
          bit [63:0] pair = received_data[beat][64 * half +: 64];
          if (seen.exists(pair))
            seen[pair]++;
          else
            unexpected++;
        end
      end
      foreach (seen[pair]) begin
        if (seen[pair] == 0)
          lost++;
        else if (seen[pair] > 1)
          duplicate += seen[pair] - 1;
      end
    endtask

    // Resets

    task power_up();
      bus.next_core_rst_n = 1'b0;
      bus.next_ring_rst_n = 1'b0;
      repeat (10) @(negedge bus.ring_clk);
      @(negedge bus.core_clk);
      bus.next_core_rst_n = 1'b1;
      @(negedge bus.ring_clk);
      bus.next_ring_rst_n = 1'b1;
      repeat (4) @(negedge bus.ring_clk);
      repeat (4) @(negedge bus.core_clk);
      core_live = 1'b1;
      ring_live = 1'b1;
      idle_expected = 1'b1;
    endtask

    task read_id();
      bit [31:0] id;
      ring_read(REG_ID, id);
      grid_rows = id[15:8];
      if (id[31:16] != 16'h544A || id[7:0] != 8'h01 || grid_rows < 8 || grid_rows > 10)
        fail($sformatf("ID reads %h", id));
      cells = 8 * grid_rows;
      $display("ID %h: GRID_ROWS %0d, %0d cells", id, grid_rows, cells);
    endtask

    task expect_idle(int cycles);
      idle_expected = 1'b1;
      repeat (cycles) @(negedge bus.core_clk);
      idle_expected = 1'b0;
    endtask

    // Runs

    task run_workload(bit half_ready);
      tja_model job = workload_job(rng_keys, cells, 512, 1024);
      bit [31:0] cycles, stalls;
      int index;
      out_ready_percent = half_ready ? 50 : 100;
      stop_on_mismatch = !half_ready;
      $display("workload: %0d block pairs, %0d pairs", job.block_pairs(), job.pairs.size());
      start_job(job, plain_shape(), index);
      check_status(BUSY, BUSY | DONE, "while the workload runs");
      if (!half_ready) begin
        finish_job(index, cycles, stalls);
        check_pair_cycles(index, "pair_cycles", PAIR_CYCLES_LIMIT);
        $display("FIGURE workload_stall_cycles %0d", stalls);
      end else begin
        bit ended;
        int lost, duplicate, unexpected;
        wait_job_end(index, job_budget(job), ended);
        count_pairs(index, lost, duplicate, unexpected);
        if (ended) begin
          stop_on_mismatch = 1'b1;
          finish_job(index, cycles, stalls);
          $display("FIGURE stall_duty_pct %0.2f", 100.0 * stalls / (cycles == 0 ? 1 : cycles));
        end
        $display("FIGURE lost_pairs %0d", lost);
        $display("FIGURE duplicate_pairs %0d", duplicate);
        if (!ended || lost != 0 || duplicate != 0 || unexpected != 0 || mismatches != 0)
          fail($sformatf("%0d lost, %0d duplicate and %0d unexpected pairs, %0d wrong beats%s", lost, duplicate, unexpected,
                         mismatches, ended ? "" : ", and no out_tlast"));
        if (stalls == 0)
          fail("egress at half rate never stalled the grid");
      end
    endtask

    task run_operators();
      for (int signed_order = 0; signed_order < 2; signed_order++)
        for (int op = 0; op < 8; op++)
          run_plain(operator_job(cells, 3'(op), signed_order[0]));
    endtask

    task run_filter();
      run_plain(filter_job(cells, 1'b0, 32'd100, 32'd200));
      run_plain(filter_job(cells, 1'b1, 32'hFFFF_FFFB, 32'd5));
      run_plain(filter_job(cells, 1'b0, 32'hFFFF_FFFB, 32'd5));
      run_plain(filter_job(cells, 1'b1, 32'd5, 32'hFFFF_FFFB));
      run_plain(filter_job(cells, 1'b1, 32'h8000_0000, 32'h8000_0000));
      run_plain(filter_job(cells, 1'b0, 32'hFFFF_FFFF, 32'hFFFF_FFFF));
      run_plain(filter_job(cells, 1'b0, 32'h7FFF_FFFF, 32'h8000_0000));
      run_plain(filter_job(cells, 1'b1, 32'h7FFF_FFFF, 32'h8000_0000));
      run_plain(filter_job(cells, 1'b1, 32'h8000_0000, 32'h7FFF_FFFF));
      run_plain(filter_job(cells, 1'b0, 32'h8000_0000, 32'h7FFF_FFFF));
      run_plain(filter_window_job(rng_keys, cells));
      run_plain(filter_window_job(rng_keys, cells));
      run_plain(filter_banks_job(cells, 3));
    endtask

    task run_partial();
      int outer_lengths[11] = '{1, 63, 64, 65, 232, 1000, 0, 100, 0, cells - 1, cells + 1};
      int inner_lengths[11] = '{44, 1, 44, 257, 300, 44, 100, 0, 0, 44, 1};
      foreach (outer_lengths[index]) begin
        tja_model job = sparse_ne_job(rng_keys, cells, outer_lengths[index], inner_lengths[index], 2, 4);
        // the single inner key of a block differs from the outer keys, so stale cells would show
        if (inner_lengths[index] % BLOCK_KEYS == 1) begin
          job.inner_keys[inner_lengths[index] - 1] = 32'h8;
          job.compute();
        end
        run_plain(job);
      end
    endtask

    task run_late_outer();
      tja_model job = equal_keys_job(rng_keys, cells, 512, 600, 200);
      dma_shape_t shape = plain_shape();
      bit [31:0] cycles, stalls;
      shape.pause_outer_block = 1;
      shape.pause_cycles = 3000;
      run_job(job, shape, cycles, stalls);
    endtask

    task run_burst();
      tja_model job = burst_job(cells, 5);
      bit [31:0] cycles, stalls;
      int index;
      longint taken;
      start_job(job, plain_shape(), index);
      out_force_low = 1'b1;
      repeat (2500) @(negedge bus.core_clk);
      out_force_low = 1'b0;
      out_ready_percent = 70;
      finish_job(index, cycles, stalls);
      $display("FIGURE burst_stall_cycles %0d", stalls);
      if (stalls == 0)
        fail("the burst against a blocked egress never stalled the grid");
      out_ready_percent = 100;

      // Pairs of block pair 0 wait while later block pairs take every slot
      start_job(slots_job(cells, 64, 7), plain_shape(), index);
      out_force_low = 1'b1;
      repeat (2500) @(negedge bus.core_clk);
      out_force_low = 1'b0;
      finish_job(index, cycles, stalls);

      // Block pair 0 keeps slot 0 while its pairs wait, and block pairs 1
      // to 3 take the other three slots. Inner blocks 4 and 5 still fit into
      // the banks that block pairs 2 and 3 release, but block pair 4 has no
      // slot, so inner block 6 must wait for the egress.
      taken = in_beats_taken;
      start_job(slots_job(cells, BLOCK_KEYS, 7), plain_shape(), index);
      out_force_low = 1'b1;
      repeat (6000) @(negedge bus.core_clk);
      if (in_beats_taken - taken != stream_beats(jobs[index], 7))
        fail($sformatf("%0d ingress beats taken while the egress was blocked, %0d expected up to the end of inner block 5",
                       in_beats_taken - taken, stream_beats(jobs[index], 7)));
      out_force_low = 1'b0;
      finish_job(index, cycles, stalls);
      run_plain(equal_keys_job(rng_keys, cells, 40, 90, 6));
    endtask

    task run_two_row();
      bit [31:0] cycles, stalls;
      int index;
      start_job(two_row_job(rng_keys, cells, BLOCK_KEYS, 3 * BLOCK_KEYS), plain_shape(), index);
      finish_job(index, cycles, stalls);
      check_pair_cycles(index, "two_row_pair_cycles", PAIR_CYCLES_LIMIT);
      $display("FIGURE two_row_stall_cycles %0d", stalls);
      start_job(row_zero_job(cells, 3 * BLOCK_KEYS), plain_shape(), index);
      finish_job(index, cycles, stalls);
      check_pair_cycles(index, "row_zero_pair_cycles", PAIR_CYCLES_LIMIT);
      $display("FIGURE row_zero_stall_cycles %0d", stalls);

      // An outer block ten keys short of three passes takes three passes
      start_job(two_row_job(rng_keys, cells, 3 * cells - 10, 3 * BLOCK_KEYS), plain_shape(), index);
      finish_job(index, cycles, stalls);
      check_pair_cycles(index, "short_outer_pair_cycles", 3 * (BLOCK_KEYS + 8));

      // Mixed vector widths in every row behind an egress at half rate
      out_ready_percent = 50;
      run_plain(row_mix_job(rng_keys, cells, 2 * BLOCK_KEYS));
      out_ready_percent = 100;
    endtask

    // Row 4's cur + 1 group behind a half-rate egress, then behind a held
    // egress that fills the FIFOs
    task run_merge_next();
      bit [31:0] cycles, stalls;
      int index;
      out_ready_percent = 50;
      run_plain(merge_next_job(rng_keys, cells, 2 * BLOCK_KEYS));

      start_job(merge_next_job(rng_keys, cells, 2 * BLOCK_KEYS), plain_shape(), index);
      out_force_low = 1'b1;
      repeat (1500) @(negedge bus.core_clk);
      out_force_low = 1'b0;
      out_ready_percent = 70;
      finish_job(index, cycles, stalls);
      if (stalls == 0)
        fail("the held egress never stalled the grid");
      out_ready_percent = 100;
    endtask

    // Short core resets
    // Without the stretch of the core's reset flag, a four-cycle reset would
    // slip between two ring_clk edges whenever it falls inside a window of
    // one ring period less four core periods (0.67 ns at 250 MHz). We spread
    // the placements an eighth of a ring period apart, closer than that
    // window, so that at least one of them lands inside it.
    localparam int SHORT_RESET_PLACEMENTS = 8;
    localparam int SHORT_RESET_CYCLES = 4;

    function realtime ring_phase();
      realtime phase = $realtime - ring_rise_time;
      while (phase >= ring_period)
        phase -= ring_period;
      return phase;
    endfunction

    task run_core_reset();
      tja_model first_job = equal_keys_job(rng_keys, cells, 50, 70, 8);
      tja_model cut_job = workload_job(rng_keys, cells, 256, 768);
      tja_model last_job = workload_job(rng_keys, cells, 300, 300);
      bit [31:0] cycles, stalls, value;
      int index;
      int waited = 0;
      int last_pairs;

      run_plain(first_job);

      start_job(cut_job, plain_shape(), index);
      while (received_data.size() < job_first_beat[index] + 20)
        @(negedge bus.core_clk);
      out_force_low = 1'b1;
      while (!(bus.out_tvalid === 1'b1 && bus.in_tvalid === 1'b1)) begin
        @(negedge bus.core_clk);
        if (++waited > 2000)
          fail("no waiting output beat while the ingress was busy");
      end
      ring_write(REG_CTRL, 32'h1);
      check_status(BUSY | START_PENDING, JOB_STATE, "with a start pending behind a running job");

      // Reset with a beat waiting at the egress and the ingress busy. The ring
      // tasks return at a ring_clk edge, so step to a core_clk falling edge
      // first, or the edge count below would start early.
      @(negedge bus.core_clk);
      while (!(bus.out_tvalid === 1'b1))
        @(negedge bus.core_clk);
      bus.next_core_rst_n = 1'b0;
      core_live = 1'b0;
      dma_abort = 1'b1;
      clear_jobs();
      repeat (3) @(posedge bus.core_clk);
      @(negedge bus.core_clk);
      if (bus.in_tready !== 1'b0 || bus.out_tvalid !== 1'b0)
        fail($sformatf("in_tready %b, out_tvalid %b three edges after core_rst_n fell", bus.in_tready, bus.out_tvalid));
      out_force_low = 1'b0;
      check_status(CORE_IN_RESET | CORE_RESET_SEEN, BUSY | DONE | CORE_IN_RESET | CORE_RESET_SEEN, "during a core reset");
      ring_read(REG_PAIR_COUNT, value);
      if (value != first_job.pairs.size())
        fail($sformatf("PAIR_COUNT %0d during a core reset, %0d before it", value, first_job.pairs.size()));
      repeat (20) @(negedge bus.core_clk);

      // The next job's first beat is offered from the first cycle after the reset
      @(negedge bus.core_clk);
      bus.next_core_rst_n = 1'b1;
      dma_abort = 1'b0;
      queue_job(last_job, plain_shape(), index);
      repeat (3) @(negedge bus.core_clk);
      core_live = 1'b1;
      idle_expected = 1'b1;
      repeat (40) @(negedge bus.ring_clk);
      check_status(CORE_RESET_SEEN, JOB_STATE | CORE_IN_RESET | CORE_RESET_SEEN, "after the core reset");
      repeat (200) @(negedge bus.core_clk);
      if (received_data.size() != 0)
        fail("beats came out after the core reset before a new START");

      write_config(last_job);
      write_start(index);
      finish_job(index, cycles, stalls);
      check_status(DONE, JOB_STATE | CORE_IN_RESET | CORE_RESET_SEEN, "after the first job past the core reset");

      // Four-cycle resets at eight phases against ring_clk
      last_pairs = last_job.pairs.size();
      for (int placement = 0; placement < SHORT_RESET_PLACEMENTS; placement++)
        run_short_core_reset(placement, last_pairs);
    endtask

    task run_short_core_reset(int placement, inout int last_pairs);
      tja_model held_job = equal_keys_job(rng_keys, cells, 64, 8 * BLOCK_KEYS, 32);
      tja_model next_job = equal_keys_job(rng_keys, cells, 40 + 20 * placement, 120, 6);
      dma_shape_t slow = plain_shape();
      realtime earliest = placement * ring_period / SHORT_RESET_PLACEMENTS;
      realtime latest = earliest + ring_period / (2 * SHORT_RESET_PLACEMENTS);
      realtime phase;
      bit [31:0] cycles, stalls, value;
      longint taken;
      int index;
      int waited = 0;
      int blocked = 0;

      // A START pending behind the job
      slow.gap_percent = 70;
      slow.gap_max = 4;
      start_job(held_job, slow, index);
      wait_start_taken();
      ring_write(REG_CTRL, 32'h1);
      check_status(BUSY | START_PENDING, JOB_STATE | CORE_IN_RESET | CORE_RESET_SEEN,
                   "with a start pending before a short core reset");

      // Reset at the placement's phase with both outputs high. The slow DMA
      // leaves the ingress waiting for beats, so in_tready is high most of
      // the time while the held job runs. A held egress soon stalls the grid,
      // and the ingress then waits for a bank that is never freed, so we hold
      // the egress only from here, after the ring frames (about 600 core
      // cycles at a 12 ns ring period), and let it go for 100 cycles whenever
      // in_tready has been low for 50.
      out_force_low = 1'b1;
      @(negedge bus.core_clk);
      phase = ring_phase();
      while (!(bus.out_tvalid === 1'b1 && bus.in_tready === 1'b1 && phase >= earliest && phase < latest)) begin
        blocked = bus.in_tready === 1'b1 ? 0 : blocked + 1;
        if (blocked == 50) begin
          out_force_low = 1'b0;
          repeat (100) @(negedge bus.core_clk);
          out_force_low = 1'b1;
          blocked = 0;
        end
        @(negedge bus.core_clk);
        phase = ring_phase();
        if (++waited > 5000)
          fail($sformatf("short core reset %0d: no waiting beat with in_tready high at %0.3f ns after a ring_clk edge",
                         placement, earliest));
      end
      $display("short core reset %0d: core_rst_n falls %0.3f ns after a ring_clk rising edge", placement, phase);

      bus.next_core_rst_n = 1'b0;
      core_live = 1'b0;
      dma_abort = 1'b1;
      clear_jobs();
      repeat (3) @(negedge bus.core_clk);
      if (bus.in_tready !== 1'b0 || bus.out_tvalid !== 1'b0)
        fail($sformatf("in_tready %b, out_tvalid %b three edges into a short core reset", bus.in_tready, bus.out_tvalid));
      core_live = 1'b1;
      idle_expected = 1'b1;
      out_force_low = 1'b0;
      repeat (SHORT_RESET_CYCLES - 3) @(negedge bus.core_clk);
      bus.next_core_rst_n = 1'b1;

      // The DMA offers the next job's beats while the dropped start must not run
      while (dma_jobs.size() != 0)
        @(negedge bus.core_clk);
      dma_abort = 1'b0;
      taken = in_beats_taken;
      queue_job(next_job, plain_shape(), index);
      repeat (40) @(negedge bus.ring_clk);
      check_status(CORE_RESET_SEEN, JOB_STATE | CORE_IN_RESET | CORE_RESET_SEEN,
                   $sformatf("after short core reset %0d", placement));
      ring_read(REG_PAIR_COUNT, value);
      if (value != last_pairs)
        fail($sformatf("PAIR_COUNT %0d after short core reset %0d, %0d before it", value, placement, last_pairs));
      repeat (200) @(negedge bus.core_clk);
      if (received_data.size() != 0 || in_beats_taken != taken)
        fail($sformatf("a job ran after short core reset %0d before a new START", placement));

      write_config(next_job);
      write_start(index);
      finish_job(index, cycles, stalls);
      last_pairs = next_job.pairs.size();
    endtask

    task run_ring_reset();
      tja_model first_job = equal_keys_job(rng_keys, cells, 60, 80, 8);
      tja_model long_job = workload_job(rng_keys, cells, 256, 1024);
      tja_model next_job;
      bit [31:0] cycles, stalls, value;
      bit [31:0] kept[256];
      int index;

      run_plain(first_job);
      start_job(long_job, plain_shape(), index);
      kept = register_copy;
      repeat (300) @(negedge bus.core_clk);

      // Cut a read frame after three bytes
      @(negedge bus.ring_clk);
      ring_send_byte(8'h00, 1'b1, 1'b0);
      ring_send_byte(REG_STATUS, 1'b0, 1'b0);
      ring_send_byte(8'h00, 1'b0, 1'b0);
      bus.next_ring_in_valid = 1'b1;
      bus.next_ring_in_data = 8'h00;
      bus.next_ring_rst_n = 1'b0;
      ring_live = 1'b0;
      repeat (3) @(posedge bus.ring_clk);
      @(negedge bus.ring_clk);
      bus.next_ring_in_valid = 1'b0;
      if (bus.ring_in_ready !== 1'b0 || bus.ring_out_valid !== 1'b0)
        fail($sformatf("ring_in_ready %b, ring_out_valid %b three edges after ring_rst_n fell", bus.ring_in_ready,
                       bus.ring_out_valid));
      repeat (6) @(negedge bus.ring_clk);
      if (ring_frames.size() != 0)
        fail($sformatf("a frame came out of the ring reset: %h", ring_frames[0]));

      // A frame offered from the first cycle after the reset is taken and executed
      bus.next_ring_rst_n = 1'b1;
      ring_live = 1'b1;
      begin
        frame_t answer;
        ring_send_frame(make_frame(HEADER_WRITE, REG_INNER_BASE, 32'h0BAD_CAFE));
        ring_receive(answer);
        if (answer != make_frame(HEADER_WRITE | HEADER_DONE, REG_INNER_BASE, 32'h0BAD_CAFE))
          fail($sformatf("first frame after the ring reset came back as %h", answer));
        register_copy[REG_INNER_BASE] = 32'h0BAD_CAFE;
      end

      ring_read(REG_INNER_BASE, value);
      if (value != 32'h0BAD_CAFE)
        fail($sformatf("INNER_BASE reads %h after the first frame past the ring reset", value));
      for (int address = REG_OPERATOR; address <= REG_INNER_LEN; address++) begin
        if (address == REG_INNER_BASE)
          continue;
        ring_read(8'(address), value);
        if (value != (address == REG_OPERATOR ? kept[address] & 32'hF : kept[address]))
          fail($sformatf("register 0x%02h reads %h after the ring reset, %h before", address, value, kept[address]));
      end
      for (int address = REG_PAIR_COUNT; address <= REG_STALL_COUNT; address++) begin
        ring_read(8'(address), value);
        if (value != 0)
          fail($sformatf("counter 0x%02h reads %0d after the ring reset", address, value));
      end
      check_status(BUSY, JOB_STATE, "after the ring reset while the job runs");

      finish_job(index, cycles, stalls);
      expect_idle(300);
      check_status(DONE, JOB_STATE, "after the job that ran through the ring reset");

      // The next job takes the INNER_BASE written after the reset
      next_job = equal_keys_job(rng_keys, cells, 70, 90, 8);
      next_job.config_value = long_job.config_value;
      next_job.config_value.inner_base = 32'h0BAD_CAFE;
      next_job.compute();
      run_plain(next_job);
    endtask

    task run_job_end();
      bit [31:0] cycles, stalls, value;
      int index, queued;
      tja_model long_job, queued_job, stream_job;
      frame_t answer;
      bit [7:0] unknown[5] = '{8'h0D, 8'h0F, 8'h10, 8'h7F, 8'hFF};
      bit [7:0] read_only[5] = '{REG_STATUS, REG_PAIR_COUNT, REG_CYCLE_COUNT, REG_STALL_COUNT, REG_ID};

      // Even pair count with the last match early, then exactly one pair
      run_plain(early_pairs_job(cells, 4));
      run_plain(early_pairs_job(cells, 1));

      // START while busy is queued; START and configuration writes while pending are refused
      long_job = workload_job(rng_keys, cells, 256, 1024);
      queued_job = equal_keys_job(rng_keys, cells, 80, 100, 10);
      queued_job.config_value.op = OP_LE;
      queued_job.compute();
      start_job(long_job, plain_shape(), index);
      ring_read(REG_PAIR_COUNT, value);
      if (value != 1)
        fail($sformatf("PAIR_COUNT reads %0d during a job, the last finished job had 1 pair", value));
      wait_start_taken();
      write_config(queued_job);
      queue_job(queued_job, plain_shape(), queued);
      write_start(queued);
      check_status(BUSY | START_PENDING, BUSY | START_PENDING, "with a start queued behind a job");
      ring_expect_error(1'b1, REG_CTRL, 32'h1, "START while a start is pending");
      ring_expect_error(1'b1, REG_OPERATOR, 32'h1, "configuration write while a start is pending");
      ring_expect_error(1'b1, REG_OUTER_LEN, 32'h5, "configuration write while a start is pending");
      ring_read(REG_OPERATOR, value);
      if (value != {28'h0, 1'b0, OP_LE})
        fail($sformatf("OPERATOR reads %h after a refused write", value));
      ring_read(REG_OUTER_LEN, value);
      if (value != queued_job.outer_keys.size())
        fail($sformatf("OUTER_LEN reads %0d after a refused write", value));
      finish_job(index, cycles, stalls);

      // The queued job starts only once the ring has copied the counters of
      // the job before it. The egress is held so that the queued job cannot
      // end and move the counters on while we read them.
      out_force_low = 1'b1;
      repeat (12) @(negedge bus.ring_clk);
      ring_read(REG_PAIR_COUNT, value);
      if (value != long_job.pairs.size())
        fail($sformatf("PAIR_COUNT %0d after a job of %0d pairs, with the next job started", value, long_job.pairs.size()));
      out_force_low = 1'b0;
      finish_job(queued, cycles, stalls);

      // Register map: unknown and read-only addresses, unused bits, CTRL reads 0
      ring_read(REG_CTRL, value);
      if (value != 0)
        fail($sformatf("CTRL reads %h", value));
      foreach (unknown[address]) begin
        ring_expect_error(1'b0, unknown[address], 32'h0, "unknown address");
        ring_expect_error(1'b1, unknown[address], 32'h1234_5678, "unknown address");
      end
      ring_read(REG_PAIR_COUNT, value);
      foreach (read_only[address])
        ring_expect_error(1'b1, read_only[address], 32'h0000_0000, "read-only register");
      begin
        bit [31:0] after;
        ring_read(REG_PAIR_COUNT, after);
        if (after != value)
          fail($sformatf("PAIR_COUNT changed from %0d to %0d by a refused write", value, after));
        ring_read(REG_ID, after);
        if (after != {16'h544A, 8'(grid_rows), 8'h01})
          fail($sformatf("ID reads %h after a refused write", after));
      end
      ring_write(REG_OPERATOR, 32'hFFFF_FFF3);
      ring_read(REG_OPERATOR, value);
      if (value != 32'h3)
        fail($sformatf("OPERATOR reads %h after writing FFFFFFF3", value));
      ring_write(REG_OPERATOR, 32'h0000_000C);
      ring_read(REG_OPERATOR, value);
      if (value != 32'hC)
        fail($sformatf("OPERATOR reads %h after writing C", value));
      register_copy[REG_OPERATOR] = 32'hC;

      // The reserved header bit is passed on
      ring_exchange(make_frame(8'h10, REG_ID, 32'h0), answer);
      if (answer[7:0] != (HEADER_DONE | 8'h10) || answer[47:16] != {16'h544A, 8'(grid_rows), 8'h01})
        fail($sformatf("read with the reserved header bit came back as %h", answer));

      // A frame for the next node is passed on with HOP decremented and not executed
      ring_exchange(make_frame(HEADER_WRITE | 8'h01, REG_FILTER_LO, 32'h5555_AAAA), answer);
      if (answer != make_frame(HEADER_WRITE, REG_FILTER_LO, 32'h5555_AAAA))
        fail($sformatf("frame with HOP 1 came back as %h", answer));
      ring_exchange(make_frame(HEADER_DONE | 8'h03, REG_FILTER_LO, 32'h1234_0000), answer);
      if (answer != make_frame(HEADER_DONE | 8'h03, REG_FILTER_LO, 32'h1234_0000))
        fail($sformatf("finished frame came back as %h", answer));
      ring_read(REG_FILTER_LO, value);
      if (value != register_copy[REG_FILTER_LO])
        fail($sformatf("FILTER_LO reads %h after frames that were not for this node", value));

      // Malformed frames: short, long, and cut by a new first byte
      @(negedge bus.ring_clk);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        ring_send_byte(byte_index == 0 ? HEADER_WRITE : byte_index == 1 ? REG_FILTER_LO : 8'h11, byte_index == 0, byte_index == 3);
      ring_expect_silence(30);
      for (int byte_index = 0; byte_index < 7; byte_index++)
        ring_send_byte(byte_index == 0 ? HEADER_WRITE : byte_index == 1 ? REG_FILTER_LO : 8'h22, byte_index == 0, byte_index == 6);
      ring_expect_silence(30);
      for (int byte_index = 0; byte_index < 3; byte_index++)
        ring_send_byte(byte_index == 0 ? HEADER_WRITE : byte_index == 1 ? REG_FILTER_LO : 8'h33, byte_index == 0, 1'b0);
      ring_send_frame(make_frame(8'h00, REG_FILTER_LO, 32'h0));
      ring_receive(answer);
      if (answer != make_frame(HEADER_DONE, REG_FILTER_LO, register_copy[REG_FILTER_LO]))
        fail($sformatf("read after malformed frames came back as %h; FILTER_LO was %h", answer, register_copy[REG_FILTER_LO]));
      ring_expect_silence(20);

      // A stream with a wrong tuser and an overlong outer block still gives the pairs and sets STREAM_ERROR
      stream_job = equal_keys_job(rng_keys, cells, 300, 200, 12);
      begin
        dma_shape_t shape = plain_shape();
        shape.wrong_user_block = 1;
        shape.extra_keys_block = 0;
        shape.extra_keys = 6;
        run_job(stream_job, shape, cycles, stalls);
      end
      run_plain(equal_keys_job(rng_keys, cells, 30, 40, 5));
    endtask

    task run_random();
      int jobs_to_run = 10;
      int pending = -1;
      for (int count = 0; count < jobs_to_run; count++) begin
        tja_model job = random_job(rng_keys, cells, 1200);
        dma_shape_t shape = plain_shape();
        bit [31:0] cycles, stalls;
        int index;
        shape.gap_percent = rng_keys.below(40);
        shape.gap_max = rng_keys.range(1, 6);
        shape.sparse_percent = rng_keys.below(30);
        shape.empty_last_percent = rng_keys.below(30);
        if (rng_keys.chance(15))
          shape.wrong_user_block = rng_keys.below(4);
        if (rng_keys.chance(15) && job.outer_keys.size() >= BLOCK_KEYS) begin
          shape.extra_keys_block = 0;
          shape.extra_keys = rng_keys.range(1, 9);
        end
        out_ready_percent = rng_keys.chance(40) ? 100 : rng_keys.range(30, 90);
        ring_ready_percent = rng_keys.range(60, 100);
        ring_gap_percent = rng_keys.below(30);
        start_job(job, shape, index);
        $display("random job %0d: op %0d, signed %0d, %0d x %0d keys, %0d pairs, ready %0d%%, stream fault %0d", index,
                 job.config_value.op, job.config_value.signed_order, job.outer_keys.size(), job.inner_keys.size(),
                 job.pairs.size(), out_ready_percent, job_stream_fault[index]);
        if (pending >= 0)
          finish_job(pending, cycles, stalls);
        pending = -1;
        // now and then the next START goes in while this job runs
        if (rng_keys.chance(40) && count + 1 < jobs_to_run)
          pending = index;
        else
          finish_job(index, cycles, stalls);
      end
      if (pending >= 0) begin
        bit [31:0] cycles, stalls;
        finish_job(pending, cycles, stalls);
      end
    endtask

    // Main

    function new(virtual tja_tb_if bus);
      this.bus = bus;
      foreach (register_known[address]) begin
        register_known[address] = 1'b0;
        register_copy[address] = '0;
      end
    endfunction

    function void split_names(string text, ref string names[$]);
      int start = 0;
      for (int index = 0; index <= text.len(); index++)
        if (index == text.len() || text[index] == ",") begin
          names.push_back(index > start ? text.substr(start, index - 1) : "");
          start = index + 1;
        end
    endfunction

    task run_test(string name);
      out_ready_percent = 100;
      out_force_low = 1'b0;
      stop_on_mismatch = 1'b1;
      ring_ready_percent = 100;
      ring_gap_percent = 0;
      case (name)
        "workload":    run_workload(1'b0);
        "egress_half": run_workload(1'b1);
        "operators":   run_operators();
        "filter":      run_filter();
        "partial":     run_partial();
        "late_outer":  run_late_outer();
        "burst":       run_burst();
        "two_row":     run_two_row();
        "merge_next":  run_merge_next();
        "core_reset":  run_core_reset();
        "ring_reset":  run_ring_reset();
        "job_end":     run_job_end();
        "random":      run_random();
        default:       fail($sformatf("unknown test '%s'", name));
      endcase
    endtask

    task run();
      string tests[$];
      int model_errors;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      verbose = $test$plusargs("verbose");
      rng_keys = new(seed);
      rng_dma = new(seed + 1);
      rng_out = new(seed + 2);
      rng_ring = new(seed + 3);

      model_errors = check_model();
      if (model_errors != 0)
        fail($sformatf("the reference model failed %0d of its own checks", model_errors));

      fork
        count_core_edges();
        count_ring_edges();
        watch_core_reset();
        watch_ring_reset();
        consume_egress();
        watch_ring();
        run_dma();
      join_none

      power_up();
      read_id();

      // A run may chain tests, as in +test=operators,filter
      split_names(test_name, tests);
      foreach (tests[index])
        run_test(tests[index]);

      expect_idle(200);
      check_status(DONE, JOB_STATE, "at the end of the run");
      if (received_data.size() != expected_beats.size() || mismatches != 0)
        fail($sformatf("%0d beats received, %0d expected, %0d wrong", received_data.size(), expected_beats.size(), mismatches));
      $display("%0d jobs, %0d beats, %0d ingress beats, %0d core cycles", jobs.size(), received_data.size(), in_beats_taken,
               bus.core_cycle);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
