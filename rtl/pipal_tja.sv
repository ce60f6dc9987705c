// Pipal-TJA theta-join array, top level
module pipal_tja #(
  parameter int GRID_ROWS = 9
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic         in_tuser,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_first,
  input  logic         ring_in_last,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_first,
  output logic         ring_out_last,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 16'h0000;

  // resets
  logic core_rst;
  logic ring_rst;

  tja_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst)
  );

  tja_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst         (ring_rst)
  );

  // ring and crossings
  logic        start_request;
  logic        start_acknowledge;
  logic [2:0]  config_op;
  logic        config_signed;
  logic [31:0] config_filter_lo;
  logic [31:0] config_filter_hi;
  logic [31:0] config_outer_base;
  logic [31:0] config_inner_base;
  logic [31:0] config_outer_len;
  logic [31:0] config_inner_len;
  logic        status_busy;
  logic        status_done;
  logic        status_stream_error;
  logic        status_core_in_reset;
  logic [31:0] copy_pair_count;
  logic [31:0] copy_cycle_count;
  logic [31:0] copy_stall_count;

  tja_ring #(
    .GRID_ROWS (GRID_ROWS)
  ) u_ring (
    .clk                  (ring_clk),
    .rst                  (ring_rst),
    .scan_en              (scan_en),
    .ring_in_valid        (ring_in_valid),
    .ring_in_ready        (ring_in_ready),
    .ring_in_data         (ring_in_data),
    .ring_in_first        (ring_in_first),
    .ring_in_last         (ring_in_last),
    .ring_out_valid       (ring_out_valid),
    .ring_out_ready       (ring_out_ready),
    .ring_out_data        (ring_out_data),
    .ring_out_first       (ring_out_first),
    .ring_out_last        (ring_out_last),
    .start_request        (start_request),
    .start_acknowledge    (start_acknowledge),
    .config_op            (config_op),
    .config_signed        (config_signed),
    .config_filter_lo     (config_filter_lo),
    .config_filter_hi     (config_filter_hi),
    .config_outer_base    (config_outer_base),
    .config_inner_base    (config_inner_base),
    .config_outer_len     (config_outer_len),
    .config_inner_len     (config_inner_len),
    .status_busy          (status_busy),
    .status_done          (status_done),
    .status_stream_error  (status_stream_error),
    .status_core_in_reset (status_core_in_reset),
    .copy_pair_count      (copy_pair_count),
    .copy_cycle_count     (copy_cycle_count),
    .copy_stall_count     (copy_stall_count)
  );

  logic        job_start;
  logic        job_active;
  logic [2:0]  cfg_op;
  logic        cfg_signed;
  logic [31:0] cfg_filter_lo;
  logic [31:0] cfg_filter_hi;
  logic [31:0] cfg_outer_base;
  logic [31:0] cfg_inner_base;
  logic [31:0] cfg_outer_len;
  logic [31:0] cfg_inner_len;
  logic        job_done;
  logic        stream_error;
  logic        stall_west;
  logic [1:0]  sent_pairs;

  tja_cdc u_cdc (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .start_request        (start_request),
    .start_acknowledge    (start_acknowledge),
    .config_op            (config_op),
    .config_signed        (config_signed),
    .config_filter_lo     (config_filter_lo),
    .config_filter_hi     (config_filter_hi),
    .config_outer_base    (config_outer_base),
    .config_inner_base    (config_inner_base),
    .config_outer_len     (config_outer_len),
    .config_inner_len     (config_inner_len),
    .status_busy          (status_busy),
    .status_done          (status_done),
    .status_stream_error  (status_stream_error),
    .status_core_in_reset (status_core_in_reset),
    .copy_pair_count      (copy_pair_count),
    .copy_cycle_count     (copy_cycle_count),
    .copy_stall_count     (copy_stall_count),
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .job_start            (job_start),
    .job_active           (job_active),
    .cfg_op               (cfg_op),
    .cfg_signed           (cfg_signed),
    .cfg_filter_lo        (cfg_filter_lo),
    .cfg_filter_hi        (cfg_filter_hi),
    .cfg_outer_base       (cfg_outer_base),
    .cfg_inner_base       (cfg_inner_base),
    .cfg_outer_len        (cfg_outer_len),
    .cfg_inner_len        (cfg_inner_len),
    .job_done             (job_done),
    .stream_error         (stream_error),
    .stall                (stall_west),
    .sent_pairs           (sent_pairs)
  );

  // ingress and key banks
  logic [3:0]      bank_write;
  logic [7:0]      write_addr;
  logic [31:0]     write_key;
  logic            write_filter;
  logic [3:0]      bank_release;
  logic [3:0]      bank_full;
  logic [3:0][8:0] bank_length;

  tja_ingress u_ingress (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .job_active    (job_active),
    .cfg_signed    (cfg_signed),
    .cfg_filter_lo (cfg_filter_lo),
    .cfg_filter_hi (cfg_filter_hi),
    .cfg_outer_len (cfg_outer_len),
    .cfg_inner_len (cfg_inner_len),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .stream_error  (stream_error),
    .bank_write    (bank_write),
    .write_addr    (write_addr),
    .write_key     (write_key),
    .write_filter  (write_filter),
    .bank_release  (bank_release),
    .bank_full     (bank_full),
    .bank_length   (bank_length)
  );

  logic [1:0]  outer_read_enable;
  logic [7:0]  outer_read_addr;
  logic [1:0]  inner_read_enable;
  logic [7:0]  inner_read_addr;
  logic [31:0] outer_data0;
  logic [31:0] outer_data1;
  logic [31:0] inner_data0;
  logic [31:0] inner_data1;
  logic        inner_filter0;
  logic        inner_filter1;
  logic        unused_outer_filter0;
  logic        unused_outer_filter1;

  tja_keybuf #(
    .FILTER_BITS (1'b0)
  ) u_outer0 (
    .clk          (core_clk),
    .write_enable (bank_write[0]),
    .write_addr   (write_addr),
    .write_data   (write_key),
    .write_filter (write_filter),
    .read_enable  (outer_read_enable[0]),
    .read_addr    (outer_read_addr),
    .read_data    (outer_data0),
    .read_filter  (unused_outer_filter0)
  );

  tja_keybuf #(
    .FILTER_BITS (1'b0)
  ) u_outer1 (
    .clk          (core_clk),
    .write_enable (bank_write[1]),
    .write_addr   (write_addr),
    .write_data   (write_key),
    .write_filter (write_filter),
    .read_enable  (outer_read_enable[1]),
    .read_addr    (outer_read_addr),
    .read_data    (outer_data1),
    .read_filter  (unused_outer_filter1)
  );

  tja_keybuf #(
    .FILTER_BITS (1'b1)
  ) u_inner0 (
    .clk          (core_clk),
    .write_enable (bank_write[2]),
    .write_addr   (write_addr),
    .write_data   (write_key),
    .write_filter (write_filter),
    .read_enable  (inner_read_enable[0]),
    .read_addr    (inner_read_addr),
    .read_data    (inner_data0),
    .read_filter  (inner_filter0)
  );

  tja_keybuf #(
    .FILTER_BITS (1'b1)
  ) u_inner1 (
    .clk          (core_clk),
    .write_enable (bank_write[3]),
    .write_addr   (write_addr),
    .write_data   (write_key),
    .write_filter (write_filter),
    .read_enable  (inner_read_enable[1]),
    .read_addr    (inner_read_addr),
    .read_data    (inner_data1),
    .read_filter  (inner_filter1)
  );

  // sequencer and broadcast registers
  logic [GRID_ROWS-1:0] af_west;
  logic [GRID_ROWS-1:0] af_grid;
  logic [GRID_ROWS-1:0] af_east;
  logic                 inner_read;
  logic                 inner_bank;
  logic [7:0]           inner_pos;
  logic [1:0]           inner_pass;
  logic [1:0]           inner_slot;
  logic                 inner_swap;
  logic                 inner_block_end;
  logic                 inner_job_end;
  logic                 shadow_load;
  logic                 shadow_read;
  logic                 shadow_bank;
  logic [3:0]           shadow_row_index;
  logic [3:0]           slot_busy;
  logic                 alloc_valid;
  logic [1:0]           alloc_slot;
  logic [31:0]          alloc_outer_base;
  logic [31:0]          alloc_inner_base;

  tja_seq #(
    .GRID_ROWS (GRID_ROWS)
  ) u_seq (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .af_west           (af_west),
    .stall             (stall_west),
    .job_start         (job_start),
    .cfg_outer_len     (cfg_outer_len),
    .cfg_inner_len     (cfg_inner_len),
    .cfg_outer_base    (cfg_outer_base),
    .cfg_inner_base    (cfg_inner_base),
    .bank_full         (bank_full),
    .bank_length       (bank_length),
    .bank_release      (bank_release),
    .outer_read_enable (outer_read_enable),
    .outer_read_addr   (outer_read_addr),
    .inner_read_enable (inner_read_enable),
    .inner_read_addr   (inner_read_addr),
    .inner_read        (inner_read),
    .inner_bank        (inner_bank),
    .inner_pos         (inner_pos),
    .inner_pass        (inner_pass),
    .inner_slot        (inner_slot),
    .inner_swap        (inner_swap),
    .inner_block_end   (inner_block_end),
    .inner_job_end     (inner_job_end),
    .shadow_load       (shadow_load),
    .shadow_read       (shadow_read),
    .shadow_bank       (shadow_bank),
    .shadow_row        (shadow_row_index),
    .slot_busy         (slot_busy),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_outer_base  (alloc_outer_base),
    .alloc_inner_base  (alloc_inner_base)
  );

  logic [31:0]          key;
  logic                 key_valid;
  logic [7:0]           key_pos;
  logic [1:0]           key_pass;
  logic [1:0]           key_slot;
  logic                 key_swap;
  logic                 key_block_end;
  logic                 key_job_end;
  logic [31:0]          shadow_key;
  logic                 shadow_valid;
  logic [GRID_ROWS-1:0] shadow_row;

  tja_bcast #(
    .GRID_ROWS (GRID_ROWS)
  ) u_bcast (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .af_west          (af_west),
    .cfg_signed       (cfg_signed),
    .inner_read       (inner_read),
    .inner_bank       (inner_bank),
    .inner_pos        (inner_pos),
    .inner_pass       (inner_pass),
    .inner_slot       (inner_slot),
    .inner_swap       (inner_swap),
    .inner_block_end  (inner_block_end),
    .inner_job_end    (inner_job_end),
    .inner_data0      (inner_data0),
    .inner_data1      (inner_data1),
    .inner_filter0    (inner_filter0),
    .inner_filter1    (inner_filter1),
    .shadow_load      (shadow_load),
    .shadow_read      (shadow_read),
    .shadow_bank      (shadow_bank),
    .shadow_row_index (shadow_row_index),
    .outer_data0      (outer_data0),
    .outer_data1      (outer_data1),
    .key_q            (key),
    .key_valid_q      (key_valid),
    .key_pos_q        (key_pos),
    .key_pass_q       (key_pass),
    .key_slot_q       (key_slot),
    .key_swap_q       (key_swap),
    .key_block_end_q  (key_block_end),
    .key_job_end_q    (key_job_end),
    .shadow_key_q     (shadow_key),
    .shadow_valid_q   (shadow_valid),
    .shadow_row_q     (shadow_row)
  );

  // grid
  logic [GRID_ROWS-1:0][7:0] row_bits;
  logic [GRID_ROWS-1:0]      row_nonzero;
  logic                      end_valid;
  logic [7:0]                end_pos;
  logic [1:0]                end_pass;
  logic [1:0]                end_slot;
  logic                      end_block_end;
  logic                      end_job_end;

  tja_grid #(
    .GRID_ROWS (GRID_ROWS)
  ) u_grid (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .af_grid       (af_grid),
    .cfg_op        (cfg_op),
    .key           (key),
    .key_valid     (key_valid),
    .key_pos       (key_pos),
    .key_pass      (key_pass),
    .key_slot      (key_slot),
    .key_swap      (key_swap),
    .key_block_end (key_block_end),
    .key_job_end   (key_job_end),
    .shadow_key    (shadow_key),
    .shadow_valid  (shadow_valid),
    .shadow_row    (shadow_row),
    .row_bits      (row_bits),
    .row_nonzero   (row_nonzero),
    .end_valid     (end_valid),
    .end_pos       (end_pos),
    .end_pass      (end_pass),
    .end_slot      (end_slot),
    .end_block_end (end_block_end),
    .end_job_end   (end_job_end)
  );

  // row FIFOs
  logic [8:0]                 stamp;
  logic [GRID_ROWS-1:0]       head0_valid;
  logic [GRID_ROWS-1:0][7:0]  head0_bits;
  logic [GRID_ROWS-1:0][8:0]  head0_stamp;
  logic [GRID_ROWS-1:0][11:0] head0_meta;
  logic [GRID_ROWS-1:0]       head1_valid;
  logic [GRID_ROWS-1:0][7:0]  head1_bits;
  logic [GRID_ROWS-1:0][8:0]  head1_stamp;
  logic [GRID_ROWS-1:0][11:0] head1_meta;
  logic [GRID_ROWS-1:0][7:0]  take0;
  logic [GRID_ROWS-1:0][7:0]  take1;
  logic [GRID_ROWS-1:0]       pop0;
  logic [GRID_ROWS-1:0]       pop1;

  for (genvar r = 0; r < GRID_ROWS; r++) begin : u_fifo
    tja_rowfifo #(
      .GRID_ROWS (GRID_ROWS)
    ) u_row (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .af_east_all   (af_east),
      .write_valid   (end_valid),
      .write_nonzero (row_nonzero[r]),
      .write_bits    (row_bits[r]),
      .write_stamp   (stamp),
      .write_meta    ({end_pos, end_pass, end_slot}),
      .take0         (take0[r]),
      .take1         (take1[r]),
      .pop0          (pop0[r]),
      .pop1          (pop1[r]),
      .head0_valid   (head0_valid[r]),
      .head0_bits    (head0_bits[r]),
      .head0_stamp   (head0_stamp[r]),
      .head0_meta    (head0_meta[r]),
      .head1_valid   (head1_valid[r]),
      .head1_bits    (head1_bits[r]),
      .head1_stamp   (head1_stamp[r]),
      .head1_meta    (head1_meta[r]),
      .af_west_q     (af_west[r]),
      .af_grid_q     (af_grid[r]),
      .af_east_q     (af_east[r])
    );
  end

  // merge, pair buffer and egress
  logic             pair_hold;
  logic [1:0]       pair_valid;
  logic [1:0][63:0] pair_data;
  logic             job_end;

  tja_merge #(
    .GRID_ROWS (GRID_ROWS)
  ) u_merge (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .af_east          (af_east),
    .row_nonzero      (row_nonzero),
    .end_valid        (end_valid),
    .end_slot         (end_slot),
    .end_block_end    (end_block_end),
    .end_job_end      (end_job_end),
    .stamp            (stamp),
    .head0_valid      (head0_valid),
    .head0_bits       (head0_bits),
    .head0_stamp      (head0_stamp),
    .head0_meta       (head0_meta),
    .head1_valid      (head1_valid),
    .head1_bits       (head1_bits),
    .head1_stamp      (head1_stamp),
    .head1_meta       (head1_meta),
    .take0            (take0),
    .take1            (take1),
    .pop0             (pop0),
    .pop1             (pop1),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_outer_base (alloc_outer_base),
    .alloc_inner_base (alloc_inner_base),
    .slot_busy        (slot_busy),
    .pair_hold        (pair_hold),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .job_end          (job_end)
  );

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic         beat_allow;

  tja_pairbuf u_pairbuf (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .job_end    (job_end),
    .job_start  (job_start),
    .pair_hold  (pair_hold),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_allow (beat_allow)
  );

  tja_egress u_egress (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_allow (beat_allow),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .sent_pairs (sent_pairs),
    .job_done   (job_done)
  );

endmodule
