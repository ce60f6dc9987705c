// Reference model of the pipal_tja join: pair sequence and egress beats of one job

package tja_model_pkg;

  localparam int BLOCK_KEYS = 256;

  localparam bit [2:0] OP_EQ = 3'd0;
  localparam bit [2:0] OP_NE = 3'd1;
  localparam bit [2:0] OP_LT = 3'd2;
  localparam bit [2:0] OP_LE = 3'd3;
  localparam bit [2:0] OP_GT = 3'd4;
  localparam bit [2:0] OP_GE = 3'd5;

  typedef struct packed {
    bit [2:0]  op;
    bit        signed_order;
    bit [31:0] filter_lo;
    bit [31:0] filter_hi;
    bit [31:0] outer_base;
    bit [31:0] inner_base;
  } job_config_t;

  typedef struct packed {
    bit [127:0] data;
    bit [15:0]  keep;
    bit         last;
  } beat_t;

  // Signed order is unsigned order with the sign bits inverted
  function automatic bit key_less(bit [31:0] a, bit [31:0] b, bit signed_order);
    if (signed_order) begin
      a[31] = ~a[31];
      b[31] = ~b[31];
    end
    return a < b;
  endfunction

  function automatic bit key_match(bit [2:0] op, bit signed_order, bit [31:0] outer_key, bit [31:0] inner_key);
    bit below = key_less(outer_key, inner_key, signed_order);
    bit above = key_less(inner_key, outer_key, signed_order);
    case (op)
      OP_EQ:   return !below && !above;
      OP_NE:   return below || above;
      OP_LT:   return below;
      OP_LE:   return !above;
      OP_GT:   return above;
      OP_GE:   return !below;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit filter_pass(job_config_t config_value, bit [31:0] inner_key);
    return !key_less(inner_key, config_value.filter_lo, config_value.signed_order) &&
           !key_less(config_value.filter_hi, inner_key, config_value.signed_order);
  endfunction

  function automatic int block_count(int length);
    return (length + BLOCK_KEYS - 1) / BLOCK_KEYS;
  endfunction

  function automatic int block_length(int length, int block);
    int rest = length - block * BLOCK_KEYS;
    return rest > BLOCK_KEYS ? BLOCK_KEYS : rest;
  endfunction

  class tja_model;
    job_config_t config_value;
    int cells;
    bit [31:0] outer_keys[$];
    bit [31:0] inner_keys[$];

    bit [63:0] pairs[$];
    beat_t beats[$];
    // index of the first pair of every block pair, or -1 where it has none
    int block_pair_first[$];

    function new(int cells);
      this.cells = cells;
    endfunction

    function int block_pairs();
      return block_count(outer_keys.size()) * block_count(inner_keys.size());
    endfunction

    function void compute();
      int outer_blocks = block_count(outer_keys.size());
      int inner_blocks = block_count(inner_keys.size());

      pairs.delete();
      beats.delete();
      block_pair_first.delete();

      // block pairs in stream order
      for (int outer_block = 0; outer_block < outer_blocks; outer_block++) begin
        int outer_length = block_length(outer_keys.size(), outer_block);
        int passes = (outer_length + cells - 1) / cells;
        for (int inner_block = 0; inner_block < inner_blocks; inner_block++) begin
          int inner_length = block_length(inner_keys.size(), inner_block);
          block_pair_first.push_back(-1);
          for (int pass = 0; pass < passes; pass++) begin
            for (int inner_position = 0; inner_position < inner_length; inner_position++) begin
              bit [31:0] inner_key = inner_keys[inner_block * BLOCK_KEYS + inner_position];
              if (!filter_pass(config_value, inner_key))
                continue;
              for (int cell_index = 0; cell_index < cells; cell_index++) begin
                int outer_position = pass * cells + cell_index;
                bit [31:0] outer_oid, inner_oid;
                if (outer_position >= outer_length)
                  break;
                if (!key_match(config_value.op, config_value.signed_order,
                               outer_keys[outer_block * BLOCK_KEYS + outer_position], inner_key))
                  continue;
                outer_oid = config_value.outer_base + 32'(outer_block * BLOCK_KEYS + outer_position);
                inner_oid = config_value.inner_base + 32'(inner_block * BLOCK_KEYS + inner_position);
                if (block_pair_first[$] < 0)
                  block_pair_first[$] = pairs.size();
                pairs.push_back({outer_oid, inner_oid});
              end
            end
          end
        end
      end

      // egress packing, older pair in the low half
      for (int index = 0; index < pairs.size(); index += 2) begin
        beat_t beat;
        if (index + 1 < pairs.size()) begin
          beat.data = {pairs[index + 1], pairs[index]};
          beat.keep = 16'hFFFF;
          beat.last = (index + 2 == pairs.size());
        end else begin
          beat.data = {64'h0, pairs[index]};
          beat.keep = 16'h00FF;
          beat.last = 1'b1;
        end
        beats.push_back(beat);
      end
      if (pairs.size() == 0)
        beats.push_back('{data: '0, keep: 16'h0000, last: 1'b1});
    endfunction
  endclass

endpackage
