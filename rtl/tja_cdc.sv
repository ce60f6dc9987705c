// Crossings between the ring and the core. The core takes a start through a
// four-phase handshake and captures the configuration in the same edge, with
// an enable that follows from the synchronised request. The job counters run
// in the core and are held at job end, when a snapshot toggle tells the ring
// to copy them. Status bits cross one each through tja_sync.
module tja_cdc (
  // Ring side. The link signals keep the same names on tja_ring, so the top
  // connects them one to one with wires of those names:
  //   u_ring (.clk(ring_clk), .rst(ring_rst), ...)
  //   u_cdc  (.ring_clk(ring_clk), .ring_rst(ring_rst), ...)
  //   start_request, config_op, config_signed, config_filter_lo,
  //   config_filter_hi, config_outer_base, config_inner_base,
  //   config_outer_len, config_inner_len          ring to cdc
  //   start_acknowledge, status_busy, status_done, status_stream_error,
  //   status_core_in_reset, copy_pair_count, copy_cycle_count,
  //   copy_stall_count                            cdc to ring
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        start_request,
  output logic        start_acknowledge,
  input  logic [2:0]  config_op,
  input  logic        config_signed,
  input  logic [31:0] config_filter_lo,
  input  logic [31:0] config_filter_hi,
  input  logic [31:0] config_outer_base,
  input  logic [31:0] config_inner_base,
  input  logic [31:0] config_outer_len,
  input  logic [31:0] config_inner_len,
  output logic        status_busy,
  output logic        status_done,
  output logic        status_stream_error,
  output logic        status_core_in_reset,
  output logic [31:0] copy_pair_count,
  output logic [31:0] copy_cycle_count,
  output logic [31:0] copy_stall_count,

  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  output logic        job_start,
  output logic        job_active,
  output logic [2:0]  cfg_op,
  output logic        cfg_signed,
  output logic [31:0] cfg_filter_lo,
  output logic [31:0] cfg_filter_hi,
  output logic [31:0] cfg_outer_base,
  output logic [31:0] cfg_inner_base,
  output logic [31:0] cfg_outer_len,
  output logic [31:0] cfg_inner_len,
  input  logic        job_done,
  input  logic        stream_error,
  input  logic        stall,
  input  logic [1:0]  sent_pairs
);

  // core: synchronisers
  logic request_seen;
  logic snapshot_echo;
  logic snapshot_seen;

  tja_sync u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (start_request),
    .q   (request_seen)
  );

  tja_sync u_echo_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (snapshot_seen),
    .q   (snapshot_echo)
  );

  // core: reset flag
  // The flag is stretched by 31 core cycles after the reset. A core reset
  // may last only four core cycles, which the ring could miss.
  logic [4:0] reset_hold;
  logic       in_reset;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_hold <= 5'd31;
      in_reset   <= 1'b1;
    end else begin
      if (reset_hold != 5'd0) begin
        reset_hold <= reset_hold - 5'd1;
      end
      in_reset <= reset_hold != 5'd0;
    end
  end

  // core: start handshake
  // After a core reset the acknowledge echoes the request without a start,
  // and the core arms only once it has seen the request low. Arming waits for
  // the end of the reset flag, because the synchroniser reads 0 for a cycle
  // after the reset whatever the request is. A start is also held back until
  // the ring has taken the last snapshot, so the counters it copies stay still.
  logic armed;
  logic acknowledge;
  logic snapshot_toggle;
  logic start_now;

  assign start_now = armed & request_seen & ~acknowledge & ~job_active
                   & (snapshot_echo == snapshot_toggle);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!armed) begin
      armed       <= ~request_seen & ~in_reset;
      acknowledge <= request_seen;
    end else if (start_now) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // core: job state
  logic job_end;
  logic job_ended;
  logic job_error;

  assign job_end = job_active & job_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      job_start       <= 1'b0;
      job_active      <= 1'b0;
      job_ended       <= 1'b0;
      job_error       <= 1'b0;
      snapshot_toggle <= 1'b0;
    end else begin
      job_start <= start_now;
      if (start_now) begin
        job_active <= 1'b1;
        job_ended  <= 1'b0;
      end else if (job_end) begin
        job_active      <= 1'b0;
        job_ended       <= 1'b1;
        snapshot_toggle <= ~snapshot_toggle;
      end
      if (stream_error) begin
        job_error <= 1'b1;
      end else if (start_now) begin
        job_error <= 1'b0;
      end
    end
  end

  // core: configuration capture
  logic capture_clk;

  tja_clock_gate #(.DRIVE(4)) u_capture_gate (
    .clk         (core_clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cfg_op         <= config_op;
    cfg_signed     <= config_signed;
    cfg_filter_lo  <= config_filter_lo;
    cfg_filter_hi  <= config_filter_hi;
    cfg_outer_base <= config_outer_base;
    cfg_inner_base <= config_inner_base;
    cfg_outer_len  <= config_outer_len;
    cfg_inner_len  <= config_inner_len;
  end

  // core: counters
  // sent_pairs arrives a cycle after its transfer, in step with job_done, so
  // pairs are counted over one cycle more than cycles and stalls.
  logic        count_cycle;
  logic        count_pairs;
  logic        count_stall;
  logic        cycle_clk;
  logic        pair_clk;
  logic        stall_clk;
  logic [31:0] pair_count;
  logic [31:0] cycle_count;
  logic [31:0] stall_count;

  assign count_cycle = job_active & ~job_done;
  assign count_pairs = job_active & (sent_pairs != 2'd0);
  assign count_stall = count_cycle & stall;

  tja_clock_gate #(.DRIVE(3)) u_cycle_gate (
    .clk         (core_clk),
    .enable      (start_now | count_cycle | core_rst),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  tja_clock_gate #(.DRIVE(3)) u_pair_gate (
    .clk         (core_clk),
    .enable      (start_now | count_pairs | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  tja_clock_gate #(.DRIVE(3)) u_stall_gate (
    .clk         (core_clk),
    .enable      (start_now | count_stall | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge cycle_clk) begin
    if (core_rst || start_now) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  always_ff @(posedge pair_clk) begin
    if (core_rst || start_now) begin
      pair_count <= 32'd0;
    end else begin
      pair_count <= pair_count + 32'(sent_pairs);
    end
  end

  always_ff @(posedge stall_clk) begin
    if (core_rst || start_now) begin
      stall_count <= 32'd0;
    end else begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // ring: synchronisers
  logic toggle_synced;

  tja_sync u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge),
    .q   (start_acknowledge)
  );

  tja_sync #(.WIDTH(4)) u_status_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   ({in_reset, job_error, job_ended, job_active}),
    .q   ({status_core_in_reset, status_stream_error, status_done, status_busy})
  );

  tja_sync u_toggle_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (snapshot_toggle),
    .q   (toggle_synced)
  );

  // ring: snapshot copy
  // The toggle goes through one register more than the reset flag, so a core
  // reset is always seen no later than the toggle it clears. While the core
  // is in reset, and for three cycles after a ring reset, the toggle value is
  // taken without a copy.
  logic       toggle_late;
  logic [1:0] settle;
  logic       take_only;
  logic       take_copy;
  logic       copy_clk;

  assign take_only = status_core_in_reset | (settle != 2'd0);
  assign take_copy = ~take_only & (toggle_late != snapshot_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      toggle_late   <= 1'b0;
      settle        <= 2'd3;
      snapshot_seen <= 1'b0;
    end else begin
      toggle_late   <= toggle_synced;
      snapshot_seen <= toggle_late;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  tja_clock_gate #(.DRIVE(4)) u_copy_gate (
    .clk         (ring_clk),
    .enable      (take_copy | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (ring_rst) begin
      copy_pair_count  <= 32'd0;
      copy_cycle_count <= 32'd0;
      copy_stall_count <= 32'd0;
    end else begin
      copy_pair_count  <= pair_count;
      copy_cycle_count <= cycle_count;
      copy_stall_count <= stall_count;
    end
  end

endmodule
