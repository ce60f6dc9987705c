// Ring node of one copy. Bytes are registered at the pins, assembled into a
// six-byte frame and held until the whole frame is in. A frame addressed to
// this copy (HOP 0, not yet DONE) is executed against the register file in
// the cycle after it is complete, and then every frame is sent on byte by
// byte with its header updated.
module tja_ring #(
  parameter int GRID_ROWS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ring pins
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_first,
  input  logic        ring_in_last,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_first,
  output logic        ring_out_last,

  // link to tja_cdc
  output logic        start_request,
  input  logic        start_acknowledge,
  output logic [2:0]  config_op,
  output logic        config_signed,
  output logic [31:0] config_filter_lo,
  output logic [31:0] config_filter_hi,
  output logic [31:0] config_outer_base,
  output logic [31:0] config_inner_base,
  output logic [31:0] config_outer_len,
  output logic [31:0] config_inner_len,
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_stream_error,
  input  logic        status_core_in_reset,
  input  logic [31:0] copy_pair_count,
  input  logic [31:0] copy_cycle_count,
  input  logic [31:0] copy_stall_count
);

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_OPERATOR    = 8'h02;
  localparam logic [7:0] ADDR_FILTER_LO   = 8'h03;
  localparam logic [7:0] ADDR_FILTER_HI   = 8'h04;
  localparam logic [7:0] ADDR_OUTER_BASE  = 8'h05;
  localparam logic [7:0] ADDR_INNER_BASE  = 8'h06;
  localparam logic [7:0] ADDR_OUTER_LEN   = 8'h07;
  localparam logic [7:0] ADDR_INNER_LEN   = 8'h08;
  localparam logic [7:0] ADDR_PAIR_COUNT  = 8'h09;
  localparam logic [7:0] ADDR_CYCLE_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_STALL_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_ID          = 8'h0C;

  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4A, 8'(GRID_ROWS), 8'h01};

  // input pin registers
  logic       in_take;
  logic [7:0] in_data;
  logic       in_first;
  logic       in_last;

  always_ff @(posedge clk) begin
    in_data  <= ring_in_data;
    in_first <= ring_in_first;
    in_last  <= ring_in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_take <= 1'b0;
    end else begin
      in_take <= ring_in_valid & ring_in_ready;
    end
  end

  // frame assembly
  logic       collecting;
  logic [2:0] position;
  logic       start_frame;
  logic       continue_frame;
  logic       frame_complete;
  logic [2:0] byte_index;

  assign start_frame    = in_take & in_first;
  assign continue_frame = in_take & ~in_first & collecting;
  assign frame_complete = continue_frame & in_last & (position == 3'd5);
  assign byte_index     = start_frame ? 3'd0 : position;

  always_ff @(posedge clk) begin
    if (rst) begin
      collecting <= 1'b0;
      position   <= 3'd0;
    end else if (start_frame) begin
      collecting <= ~in_last;
      position   <= 3'd1;
    end else if (continue_frame) begin
      if (in_last || position == 3'd5) begin
        collecting <= 1'b0;
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  // frame state
  logic       held;
  logic       executed;
  logic [2:0] send_index;
  logic       execute;
  logic       out_advance;
  logic       have_next;
  logic       frame_leaves;

  assign execute      = held & ~executed;
  assign out_advance  = ~ring_out_valid | ring_out_ready;
  assign have_next    = held & executed & (send_index != 3'd6);
  assign frame_leaves = ring_out_valid & ring_out_last & ring_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= 1'b0;
      executed   <= 1'b0;
      send_index <= 3'd0;
    end else if (frame_leaves) begin
      held       <= 1'b0;
      executed   <= 1'b0;
      send_index <= 3'd0;
    end else begin
      if (frame_complete) begin
        held <= 1'b1;
      end
      if (execute) begin
        executed <= 1'b1;
      end
      if (out_advance && have_next) begin
        send_index <= send_index + 3'd1;
      end
    end
  end

  // Ready drops at the edge that takes a last byte, straight from the pins,
  // because the registered copy of the byte is seen one cycle too late.
  // A malformed frame raises it again a cycle later.
  logic accept_last;
  logic ready_next;

  assign accept_last = ring_in_valid & ring_in_ready & ring_in_last;
  assign ready_next  = ~accept_last & ((~held & ~frame_complete) | frame_leaves);

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= ready_next;
    end
  end

  // frame decode
  logic [5:0][7:0] frame;
  logic [7:0]      header;
  logic [7:0]      address;
  logic [31:0]     data;
  logic            for_us;

  assign header  = frame[0];
  assign address = frame[1];
  assign data    = {frame[5], frame[4], frame[3], frame[2]};
  assign for_us  = ~header[6] & (header[3:0] == 4'd0);

  logic pending;
  logic is_config;
  logic known;
  logic writable;
  logic write_refused;
  logic write_error;
  logic do_write;
  logic start_accept;

  assign pending       = start_request | start_acknowledge;
  assign is_config     = (address >= ADDR_OPERATOR) && (address <= ADDR_INNER_LEN);
  assign known         = address <= ADDR_ID;
  assign writable      = (address == ADDR_CTRL) | is_config;
  assign write_refused = pending & (is_config | (address == ADDR_CTRL && data[0]));
  assign write_error   = ~writable | write_refused;
  assign do_write      = execute & for_us & header[7] & ~write_error & ~rst;
  assign start_accept  = do_write & (address == ADDR_CTRL) & data[0];

  // read mux
  logic        core_reset_seen;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {26'd0, status_stream_error, core_reset_seen, status_core_in_reset,
                         pending, status_done, status_busy};

  always_comb begin
    case (address)
      ADDR_STATUS:      read_value = status_value;
      ADDR_OPERATOR:    read_value = {28'd0, config_signed, config_op};
      ADDR_FILTER_LO:   read_value = config_filter_lo;
      ADDR_FILTER_HI:   read_value = config_filter_hi;
      ADDR_OUTER_BASE:  read_value = config_outer_base;
      ADDR_INNER_BASE:  read_value = config_inner_base;
      ADDR_OUTER_LEN:   read_value = config_outer_len;
      ADDR_INNER_LEN:   read_value = config_inner_len;
      ADDR_PAIR_COUNT:  read_value = copy_pair_count;
      ADDR_CYCLE_COUNT: read_value = copy_cycle_count;
      ADDR_STALL_COUNT: read_value = copy_stall_count;
      ADDR_ID:          read_value = ID_VALUE;
      default:          read_value = 32'd0;
    endcase
  end

  // reply header and data
  logic [7:0]  reply_header;
  logic [31:0] reply_data;
  logic        reply_error;

  assign reply_error = header[7] ? write_error : ~known;

  always_comb begin
    reply_header = header;
    reply_data   = data;
    if (!header[6]) begin
      if (header[3:0] != 4'd0) begin
        reply_header[3:0] = header[3:0] - 4'd1;
      end else begin
        reply_header[6] = 1'b1;
        reply_header[5] = header[5] | reply_error;
        if (!header[7]) begin
          reply_data = known ? read_value : 32'd0;
        end
      end
    end
  end

  // frame buffer
  logic frame_write;
  logic frame_clk;

  assign frame_write = start_frame | continue_frame;

  tja_clock_gate #(.DRIVE(4)) u_frame_gate (
    .clk         (clk),
    .enable      (frame_write | execute | rst),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (execute) begin
      frame[0] <= reply_header;
      frame[1] <= address;
      frame[2] <= reply_data[7:0];
      frame[3] <= reply_data[15:8];
      frame[4] <= reply_data[23:16];
      frame[5] <= reply_data[31:24];
    end else if (frame_write) begin
      frame[byte_index] <= in_data;
    end
  end

  // output register
  logic       out_clk;
  logic [7:0] next_byte;

  always_comb begin
    case (send_index)
      3'd0:    next_byte = frame[0];
      3'd1:    next_byte = frame[1];
      3'd2:    next_byte = frame[2];
      3'd3:    next_byte = frame[3];
      3'd4:    next_byte = frame[4];
      default: next_byte = frame[5];
    endcase
  end

  tja_clock_gate #(.DRIVE(2)) u_out_gate (
    .clk         (clk),
    .enable      (out_advance | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_last  <= 1'b0;
    end else begin
      ring_out_valid <= have_next;
      ring_out_first <= have_next & (send_index == 3'd0);
      ring_out_last  <= have_next & (send_index == 3'd5);
    end
  end

  always_ff @(posedge out_clk) begin
    ring_out_data <= next_byte;
  end

  // start request and reset flag
  always_ff @(posedge clk) begin
    if (rst) begin
      start_request <= 1'b0;
    end else if (start_accept) begin
      start_request <= 1'b1;
    end else if (start_acknowledge) begin
      start_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_seen <= 1'b0;
    end else if (status_core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (start_accept) begin
      core_reset_seen <= 1'b0;
    end
  end

  // configuration registers
  // These have no reset. A ring reset must never change a configuration that
  // the core may be capturing, and the host need not write it again.
  logic       write_operator;
  logic [5:0] write_word;
  logic [5:0] word_clk;

  assign write_operator = do_write & (address == ADDR_OPERATOR);

  always_ff @(posedge clk) begin
    if (write_operator) begin
      config_op     <= data[2:0];
      config_signed <= data[3];
    end
  end

  for (genvar word = 0; word < 6; word++) begin : g_word
    assign write_word[word] = do_write & (address == ADDR_FILTER_LO + 8'(word));

    tja_clock_gate #(.DRIVE(3)) u_gate (
      .clk         (clk),
      .enable      (write_word[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    config_filter_lo <= data;
  end

  always_ff @(posedge word_clk[1]) begin
    config_filter_hi <= data;
  end

  always_ff @(posedge word_clk[2]) begin
    config_outer_base <= data;
  end

  always_ff @(posedge word_clk[3]) begin
    config_inner_base <= data;
  end

  always_ff @(posedge word_clk[4]) begin
    config_outer_len <= data;
  end

  always_ff @(posedge word_clk[5]) begin
    config_inner_len <= data;
  end

endmodule
