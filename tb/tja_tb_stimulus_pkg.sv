// Key columns and ingress beats for the bench runs

package tja_tb_stimulus_pkg;
  import tja_model_pkg::*;
  import tja_tb_random_pkg::*;

  typedef struct packed {
    bit [127:0] data;
    bit [15:0]  keep;
    bit         last;
    bit         user;
  } in_beat_t;

  // DMA shape of one job
  typedef struct {
    int gap_percent;            // chance of idle cycles before a beat
    int gap_max;
    int sparse_percent;         // chance that a lane stays empty
    int empty_last_percent;     // chance of a closing beat without keys
    int pause_outer_block;      // outer block that arrives late, or -1
    int pause_cycles;
    int wrong_user_block;       // stream position whose first beat carries the wrong tuser, or -1
    int extra_keys_block;       // outer block sent with surplus keys, or -1
    int extra_keys;
  } dma_shape_t;

  function automatic dma_shape_t plain_shape();
    dma_shape_t shape;
    shape.gap_percent = 0;
    shape.gap_max = 0;
    shape.sparse_percent = 0;
    shape.empty_last_percent = 0;
    shape.pause_outer_block = -1;
    shape.pause_cycles = 0;
    shape.wrong_user_block = -1;
    shape.extra_keys_block = -1;
    shape.extra_keys = 0;
    return shape;
  endfunction

  function automatic job_config_t full_range(bit [2:0] op, bit signed_order, bit [31:0] outer_base = 0, bit [31:0] inner_base = 0);
    job_config_t config_value;
    config_value.op = op;
    config_value.signed_order = signed_order;
    config_value.filter_lo = signed_order ? 32'h8000_0000 : 32'h0000_0000;
    config_value.filter_hi = signed_order ? 32'h7FFF_FFFF : 32'hFFFF_FFFF;
    config_value.outer_base = outer_base;
    config_value.inner_base = inner_base;
    return config_value;
  endfunction

  // Block beats, four lanes each unless lanes are left empty
  function automatic void block_beats(tja_tb_random rng, const ref bit [31:0] keys[$], input bit user,
                                      input dma_shape_t shape, ref in_beat_t beats[$]);
    int index = 0;
    beats.delete();
    while (index < keys.size()) begin
      in_beat_t beat;
      beat.user = user;
      beat.last = 1'b0;
      beat.keep = '0;
      beat.data = {rng.next(), rng.next(), rng.next(), rng.next()};
      for (int lane = 0; lane < 4 && index < keys.size(); lane++) begin
        if (shape.sparse_percent > 0 && rng.chance(shape.sparse_percent))
          continue;
        beat.data[32 * lane +: 32] = keys[index];
        beat.keep[4 * lane +: 4] = 4'hF;
        index++;
      end
      beats.push_back(beat);
    end
    if (beats.size() == 0 || (shape.empty_last_percent > 0 && rng.chance(shape.empty_last_percent))) begin
      in_beat_t beat;
      beat.user = user;
      beat.keep = '0;
      beat.data = {rng.next(), rng.next(), rng.next(), rng.next()};
      beats.push_back(beat);
    end
    beats[beats.size() - 1].last = 1'b1;
  endfunction

  // Sustained workload at two pairs per inner key or fewer. Cells share
  // values in groups so that one inner key gives a three-bit vector, a
  // two-bit vector, two or three single bits in different rows, or one bit.
  // Outer block b is the pattern moved down by b rows, so a read of the
  // wrong outer bank changes the OIDs.
  function automatic tja_model workload_job(tja_tb_random rng, int cells, int outer_length, int inner_length);
    int rows = cells / 8;
    bit [31:0] cell_value[];
    int single_cells[$];
    int backlog = 0;
    tja_model job = new(cells);
    job.config_value = full_range(OP_EQ, 0, 32'h1000_0000, 32'h2000_0000);

    cell_value = new[cells];
    for (int cell_index = 0; cell_index < cells; cell_index++)
      cell_value[cell_index] = 32'h4000_0000 + cell_index;
    cell_value[0] = 32'hA000_0003;
    cell_value[1] = 32'hA000_0003;
    cell_value[2] = 32'hA000_0003;
    cell_value[8 + 4] = 32'hA000_0002;
    cell_value[8 + 5] = 32'hA000_0002;
    cell_value[16 + 3] = 32'hA000_0012;
    cell_value[8 * (rows - 1) + 6] = 32'hA000_0012;
    cell_value[24 + 1] = 32'hA000_0013;
    cell_value[32 + 7] = 32'hA000_0013;
    cell_value[40 + 2] = 32'hA000_0013;
    for (int cell_index = 0; cell_index < cells; cell_index++)
      if (cell_value[cell_index][31:28] == 4'h4)
        single_cells.push_back(cell_index);

    for (int position = 0; position < outer_length; position++) begin
      int block = position / BLOCK_KEYS;
      job.outer_keys.push_back(cell_value[(position % BLOCK_KEYS + cells - (8 * block) % cells) % cells]);
    end

    // Pairs per key drawn at a mean of about 1.7; the running excess over
    // two per key stays at 10 or less, well inside the FIFO window of 16.
    for (int position = 0; position < inner_length; position++) begin
      int draw = rng.below(100);
      int wanted = draw < 15 ? 0 : draw < 40 ? 1 : draw < 75 ? 2 : 3;
      if (position % BLOCK_KEYS == 0 && wanted == 0)
        wanted = 3;
      while (backlog + wanted - 2 > 10)
        wanted--;
      backlog = backlog + wanted - 2 < 0 ? 0 : backlog + wanted - 2;
      case (wanted)
        0: job.inner_keys.push_back(32'h7000_0000 + rng.below(1 << 24));
        1: job.inner_keys.push_back(cell_value[single_cells[rng.below(single_cells.size())]]);
        2: job.inner_keys.push_back(rng.chance(50) ? 32'hA000_0002 : 32'hA000_0012);
        default: job.inner_keys.push_back(rng.chance(50) ? 32'hA000_0003 : 32'hA000_0013);
      endcase
    end
    job.compute();
    return job;
  endfunction

  // Every inner key matches one cell of row 0 and one of row 1
  function automatic tja_model two_row_job(tja_tb_random rng, int cells, int outer_length, int inner_length);
    tja_model job = new(cells);
    bit [31:0] cell_value[] = new[cells];
    job.config_value = full_range(OP_EQ, 0, 32'h0001_0000, 32'h0002_0000);
    for (int cell_index = 0; cell_index < cells; cell_index++)
      cell_value[cell_index] = 32'h6000_0000 + cell_index;
    for (int column = 0; column < 8; column++) begin
      cell_value[column] = 32'h5000_0000 + column;
      cell_value[8 + (3 * column + 1) % 8] = 32'h5000_0000 + column;
    end
    for (int position = 0; position < outer_length; position++)
      job.outer_keys.push_back(cell_value[position % cells]);
    for (int position = 0; position < inner_length; position++)
      job.inner_keys.push_back(32'h5000_0000 + rng.below(8));
    job.compute();
    return job;
  endfunction

  // Row 0 alone: vectors of three bits and one bit in turn
  function automatic tja_model row_zero_job(int cells, int inner_length);
    tja_model job = new(cells);
    bit [31:0] cell_value[] = new[cells];
    job.config_value = full_range(OP_EQ, 0, 32'h0003_0000, 32'h0004_0000);
    for (int cell_index = 0; cell_index < cells; cell_index++)
      cell_value[cell_index] = 32'h6000_0000 + cell_index;
    cell_value[0] = 32'h5100_0003;
    cell_value[1] = 32'h5100_0003;
    cell_value[2] = 32'h5100_0003;
    cell_value[5] = 32'h5100_0001;
    for (int position = 0; position < BLOCK_KEYS; position++)
      job.outer_keys.push_back(cell_value[position % cells]);
    for (int position = 0; position < inner_length; position++)
      job.inner_keys.push_back(position % 2 == 0 ? 32'h5100_0003 : 32'h5100_0001);
    job.compute();
    return job;
  endfunction

  // Extreme keys and their neighbours, the last six in a second pass
  function automatic tja_model operator_job(int cells, bit [2:0] op, bit signed_order);
    tja_model job = new(cells);
    bit [31:0] extremes[$] = '{32'h0, 32'h1, 32'h2, 32'h7FFF_FFFE, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001,
                               32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'h5};
    bit [31:0] second_pass[$] = '{32'hFFFF_FFFF, 32'h0, 32'h8000_0000, 32'h7FFF_FFFF, 32'h1, 32'hFFFF_FFFE};
    job.config_value = full_range(op, signed_order, 32'h0000_1000 * op, 32'h8000_0000 + signed_order);
    job.outer_keys = extremes;
    while (job.outer_keys.size() < cells)
      job.outer_keys.push_back(32'h4 + job.outer_keys.size() % 3);
    foreach (second_pass[index])
      job.outer_keys.push_back(second_pass[index]);
    job.inner_keys = '{32'h0, 32'h1, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF, 32'h8000_0001, 32'h7FFF_FFFE, 32'h5,
                       32'h4, 32'h6, 32'hFFFF_FFFE, 32'h2, 32'h0, 32'h8000_0000, 32'hFFFF_FFFF, 32'h5};
    job.compute();
    return job;
  endfunction

  // Inner keys at and around the bounds; NE against outer keys that no inner key equals
  function automatic tja_model filter_job(int cells, bit signed_order, bit [31:0] filter_lo, bit [31:0] filter_hi);
    tja_model job = new(cells);
    job.config_value = full_range(OP_NE, signed_order, 32'h0000_0100, 32'h0000_0200);
    job.config_value.filter_lo = filter_lo;
    job.config_value.filter_hi = filter_hi;
    job.outer_keys = '{32'h1234_5678, 32'hDEAD_BEEF};
    job.inner_keys = '{filter_lo - 1, filter_lo, filter_lo + 1, filter_hi - 1, filter_hi, filter_hi + 1,
                       32'h0, 32'h1, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001, 32'hFFFF_FFFF, 32'hFFFF_FFFB,
                       32'd99, 32'd100, 32'd101, 32'd199, 32'd200, 32'd201, 32'h5, 32'h6, 32'hFFFF_FFFA};
    job.compute();
    return job;
  endfunction

  // NE on keys that are mostly one value, so short blocks and stale cells show as extra pairs
  function automatic tja_model sparse_ne_job(tja_tb_random rng, int cells, int outer_length, int inner_length,
                                             int outer_percent, int inner_percent);
    tja_model job = new(cells);
    job.config_value = full_range(OP_NE, 0, rng.next(), rng.next());
    for (int position = 0; position < outer_length; position++)
      job.outer_keys.push_back(rng.chance(outer_percent) ? rng.next() : 32'h7);
    for (int position = 0; position < inner_length; position++)
      job.inner_keys.push_back(rng.chance(inner_percent) ? rng.next() : 32'h7);
    job.compute();
    return job;
  endfunction

  // EQ on keys from a small range
  function automatic tja_model equal_keys_job(tja_tb_random rng, int cells, int outer_length, int inner_length, int key_range);
    tja_model job = new(cells);
    job.config_value = full_range(OP_EQ, 0, rng.next(), rng.next());
    for (int position = 0; position < outer_length; position++)
      job.outer_keys.push_back(rng.below(key_range));
    for (int position = 0; position < inner_length; position++)
      job.inner_keys.push_back(rng.below(key_range));
    job.compute();
    return job;
  endfunction

  // A burst on the last 24 keys of inner block 0, then inner blocks
  // without a match, then one pair every other key
  function automatic tja_model burst_job(int cells, int inner_blocks);
    tja_model job = new(cells);
    bit [31:0] cell_value[] = new[cells];
    job.config_value = full_range(OP_EQ, 0, 32'h0100_0000, 32'h0200_0000);
    for (int cell_index = 0; cell_index < cells; cell_index++)
      cell_value[cell_index] = (cell_index % 8 < 2) ? 32'hB000_0000 : 32'h6000_0000 + cell_index;
    cell_value[7] = 32'hB000_0001;
    for (int position = 0; position < BLOCK_KEYS; position++)
      job.outer_keys.push_back(cell_value[position % cells]);
    for (int position = 0; position < inner_blocks * BLOCK_KEYS; position++) begin
      int block = position / BLOCK_KEYS;
      int offset = position % BLOCK_KEYS;
      bit [31:0] key = 32'h7000_0000 + position;
      if (block == 0 && offset == 0)
        key = 32'hB000_0001;
      else if (block == 0 && offset >= BLOCK_KEYS - 24)
        key = 32'hB000_0000;
      else if (block == inner_blocks - 1 && offset % 2 == 0)
        key = 32'hB000_0001;
      job.inner_keys.push_back(key);
    end
    job.compute();
    return job;
  endfunction

  // A job with a few chosen pairs early in inner block 0
  function automatic tja_model early_pairs_job(int cells, int pair_count);
    tja_model job = new(cells);
    job.config_value = full_range(OP_EQ, 0, 32'h0000_5000, 32'h0000_6000);
    for (int position = 0; position < 64; position++)
      job.outer_keys.push_back(32'h300 + position);
    for (int position = 0; position < BLOCK_KEYS; position++)
      job.inner_keys.push_back(position < pair_count ? 32'h300 + (position * 9) % 64 : 32'h900 + position);
    job.compute();
    return job;
  endfunction

  // Inner block 0 opens with 24 keys that each match seven cells of one
  // row in every pass, enough to fill the pair buffer. Every later inner
  // block has a single pair, at its first key and outer position 7, so the
  // FIFOs stay below almost full. With the egress blocked, those block
  // pairs take every slot of the OID base table while block pair 0 still
  // holds its own.
  function automatic tja_model slots_job(int cells, int outer_length, int inner_blocks);
    tja_model job = new(cells);
    job.config_value = full_range(OP_EQ, 0, 32'h0300_0000, 32'h0400_0000);
    for (int position = 0; position < outer_length; position++) begin
      int cell_index = position % BLOCK_KEYS % cells;
      job.outer_keys.push_back(position % BLOCK_KEYS == 7 ? 32'hC100_0000 : cell_index % 8 == 7 ? 32'h6000_0000 + position
                                                                : 32'hC000_0000 + cell_index / 8);
    end
    for (int position = 0; position < inner_blocks * BLOCK_KEYS; position++) begin
      int offset = position % BLOCK_KEYS;
      bit [31:0] key = 32'h7000_0000 + position;
      if (position < 24)
        key = 32'hC000_0000 + position % 8;
      else if (position >= BLOCK_KEYS && offset == 0)
        key = 32'hC100_0000;
      job.inner_keys.push_back(key);
    end
    job.compute();
    return job;
  endfunction

  // Inner blocks of keys spread over 0 to 999 against a filter of 250 to 749
  function automatic tja_model filter_window_job(tja_tb_random rng, int cells);
    tja_model job = new(cells);
    job.config_value = full_range(OP_NE, rng.chance(50), 32'h0000_0700, 32'h0000_0800);
    job.config_value.filter_lo = 250;
    job.config_value.filter_hi = 749;
    job.outer_keys = '{32'hFFFF_0000, 32'hFFFF_0001, 32'hFFFF_0002};
    for (int position = 0; position < 556; position++)
      job.inner_keys.push_back(rng.below(1000));
    job.compute();
    return job;
  endfunction

  // Filter verdicts that differ between neighbouring inner blocks at every
  // position. Inner block b passes position p when p[1] equals b[0], and
  // the outer block passes where inner block 0 does not, so a filter bit
  // taken from the other bank or from an outer key flips the verdict. Row 0
  // of every pass holds the four in-range and the four out-of-range values
  // that inner keys take, so every flipped verdict adds or removes a pair.
  function automatic tja_model filter_banks_job(int cells, int inner_blocks);
    tja_model job = new(cells);
    job.config_value = full_range(OP_EQ, 0, 32'h0000_0900, 32'h0000_0A00);
    job.config_value.filter_lo = 32'h0000_1000;
    job.config_value.filter_hi = 32'h0000_1FFF;
    for (int position = 0; position < BLOCK_KEYS; position++) begin
      int column = position % cells;
      bit in_range = position[1];
      if (column < 8)
        job.outer_keys.push_back((in_range ? 32'h1000 : 32'h3000) + 32'({column[2], column[0]}));
      else
        job.outer_keys.push_back((in_range ? 32'h1100 : 32'h3100) + 32'(position));
    end
    for (int position = 0; position < inner_blocks * BLOCK_KEYS; position++) begin
      int block = position / BLOCK_KEYS;
      int offset = position % BLOCK_KEYS;
      bit in_range = offset[1] == block[0];
      job.inner_keys.push_back((in_range ? 32'h1000 : 32'h3000) + 32'(offset[3:2]));
    end
    job.compute();
    return job;
  endfunction

  // Vectors of one, two and three bits in every row, drawn at random. The
  // columns of each width turn with the row, so the first and second pair
  // of a vector fall on different columns from row to row. Run against a
  // slow egress, the merge then sees stamps cur and cur + 1 together in
  // every pairing of rows and widths.
  function automatic tja_model row_mix_job(tja_tb_random rng, int cells, int inner_length);
    int rows = cells / 8;
    tja_model job = new(cells);
    job.config_value = full_range(OP_EQ, 0, 32'h0005_0000, 32'h0006_0000);
    for (int cell_index = 0; cell_index < cells; cell_index++) begin
      int row = cell_index / 8;
      case ((cell_index % 8 + 8 - row % 8) % 8)
        2:       job.outer_keys.push_back(32'h5200_0000 + row);
        0, 3:    job.outer_keys.push_back(32'h5210_0000 + row);
        1, 4, 6: job.outer_keys.push_back(32'h5220_0000 + row);
        default: job.outer_keys.push_back(32'h6000_0000 + cell_index);
      endcase
    end
    for (int position = 0; position < inner_length; position++) begin
      int draw = rng.below(100);
      int row = rng.below(rows);
      if (draw < 40)
        job.inner_keys.push_back(32'h5200_0000 + row);
      else if (draw < 70)
        job.inner_keys.push_back(32'h5210_0000 + row);
      else if (draw < 90)
        job.inner_keys.push_back(32'h5220_0000 + row);
      else
        job.inner_keys.push_back(32'h7000_0000 + position);
    end
    job.compute();
    return job;
  endfunction

  // Row 4 takes two-bit vectors on either side of column 3 (columns 1 and 3,
  // 0 and 4, 2 and 5) and a single bit at column 7 that row 0 shares, and
  // row 8 has a single pair of its own. Behind a slow egress the heads then
  // hold these vectors as the cur + 1 group of row 4, behind cur in another
  // row or in row 4 itself.
  function automatic tja_model merge_next_job(tja_tb_random rng, int cells, int inner_length);
    int rows = cells / 8;
    tja_model job = new(cells);
    bit [31:0] cell_value[] = new[cells];
    job.config_value = full_range(OP_EQ, 0, 32'h0007_0000, 32'h0008_0000);
    for (int cell_index = 0; cell_index < cells; cell_index++)
      cell_value[cell_index] = 32'h6000_0000 + cell_index;
    cell_value[32 + 1] = 32'h5300_0001;
    cell_value[32 + 3] = 32'h5300_0001;
    cell_value[32 + 0] = 32'h5300_0002;
    cell_value[32 + 4] = 32'h5300_0002;
    cell_value[32 + 2] = 32'h5300_0003;
    cell_value[32 + 5] = 32'h5300_0003;
    cell_value[0] = 32'h5300_0004;
    cell_value[32 + 7] = 32'h5300_0004;
    cell_value[8 * (rows - 1) + 2] = 32'h5300_0005;
    for (int position = 0; position < 2 * cells; position++)
      job.outer_keys.push_back(cell_value[position % cells]);
    for (int position = 0; position < inner_length; position++)
      job.inner_keys.push_back(rng.chance(10) ? 32'h7000_0000 + position : 32'h5300_0001 + rng.below(5));
    job.compute();
    return job;
  endfunction

  // Random operator, signedness, filter, bases and lengths. The inner
  // relation is cut short until the job has at most pair_limit pairs.
  function automatic tja_model random_job(tja_tb_random rng, int cells, int pair_limit);
    tja_model job = new(cells);
    int outer_length = rng.chance(6) ? 0 : rng.range(1, 300);
    int inner_length = rng.chance(6) ? 0 : rng.range(1, 600);
    int key_range = rng.chance(50) ? rng.range(2, 64) : 0;
    int filter_draw = rng.below(100);
    // codes 6 and 7 match nothing, so they are drawn less often
    job.config_value = full_range(rng.chance(10) ? 3'(rng.range(6, 7)) : 3'(rng.below(6)), rng.chance(50), rng.next(), rng.next());
    if (filter_draw >= 85) begin
      job.config_value.filter_lo = 32'h10;
      job.config_value.filter_hi = 32'h0F;
    end else if (filter_draw >= 70) begin
      job.config_value.filter_lo = rng.next();
      job.config_value.filter_hi = rng.next();
    end else if (filter_draw >= 40) begin
      job.config_value.filter_lo = key_range > 0 ? rng.below(key_range) - key_range / 2 : rng.next() >> 1;
      job.config_value.filter_hi = job.config_value.filter_lo + (key_range > 0 ? rng.below(key_range) : rng.next() >> 2);
    end
    for (int position = 0; position < outer_length; position++)
      job.outer_keys.push_back(key_range > 0 ? rng.below(key_range) - key_range / 2 : rng.next());
    for (int position = 0; position < inner_length; position++)
      job.inner_keys.push_back(key_range > 0 ? rng.below(key_range) - key_range / 2 : rng.next());
    job.compute();
    while (job.pairs.size() > pair_limit) begin
      job.inner_keys = job.inner_keys[0 : job.inner_keys.size() / 2 - 1];
      job.compute();
    end
    return job;
  endfunction

endpackage
