// Hand-worked cases for the reference model, run at the start of every bench run

package tja_tb_model_check_pkg;
  import tja_model_pkg::*;

  function automatic job_config_t make_config(bit [2:0] op, bit signed_order, bit [31:0] filter_lo, bit [31:0] filter_hi,
                                              bit [31:0] outer_base, bit [31:0] inner_base);
    job_config_t config_value;
    config_value.op = op;
    config_value.signed_order = signed_order;
    config_value.filter_lo = filter_lo;
    config_value.filter_hi = filter_hi;
    config_value.outer_base = outer_base;
    config_value.inner_base = inner_base;
    return config_value;
  endfunction

  function automatic int check_model();
    int errors = 0;
    tja_model model;

    // EQ with two outer matches for one inner key
    model = new(64);
    model.config_value = make_config(OP_EQ, 0, 32'h0, 32'hFFFF_FFFF, 100, 200);
    model.outer_keys = '{5, 7, 5};
    model.inner_keys = '{5, 9, 7};
    model.compute();
    assert (model.pairs.size() == 3) else begin $display("model check: EQ gives %0d pairs", model.pairs.size()); errors++; end
    assert (model.pairs[0] == {32'd100, 32'd200} && model.pairs[1] == {32'd102, 32'd200} && model.pairs[2] == {32'd101, 32'd202})
      else begin $display("model check: EQ pair order"); errors++; end
    assert (model.beats.size() == 2 && model.beats[0].keep == 16'hFFFF && !model.beats[0].last &&
            model.beats[0].data == {32'd102, 32'd200, 32'd100, 32'd200})
      else begin $display("model check: EQ first beat"); errors++; end
    assert (model.beats[1].keep == 16'h00FF && model.beats[1].last && model.beats[1].data[63:0] == {32'd101, 32'd202})
      else begin $display("model check: EQ one-pair last beat"); errors++; end

    // Pass order: outer 66 sits in pass 1 with 64 cells and in pass 0 with 80
    model = new(64);
    model.config_value = make_config(OP_EQ, 0, 32'h0, 32'hFFFF_FFFF, 0, 0);
    for (int index = 0; index < 70; index++)
      model.outer_keys.push_back(index);
    model.inner_keys = '{66, 3};
    model.compute();
    assert (model.pairs.size() == 2 && model.pairs[0] == {32'd3, 32'd1} && model.pairs[1] == {32'd66, 32'd0})
      else begin $display("model check: pass order with 64 cells"); errors++; end
    assert (model.beats.size() == 1 && model.beats[0].last && model.beats[0].keep == 16'hFFFF)
      else begin $display("model check: even pair count ends on a full beat"); errors++; end
    model.cells = 80;
    model.compute();
    assert (model.pairs.size() == 2 && model.pairs[0] == {32'd66, 32'd0} && model.pairs[1] == {32'd3, 32'd1})
      else begin $display("model check: pass order with 80 cells"); errors++; end

    // Signedness of the operator
    model = new(64);
    model.config_value = make_config(OP_LT, 1, 32'h8000_0000, 32'h7FFF_FFFF, 0, 0);
    model.outer_keys = '{32'h8000_0000};
    model.inner_keys = '{32'h0000_0001};
    model.compute();
    assert (model.pairs.size() == 1) else begin $display("model check: signed LT"); errors++; end
    model.config_value.signed_order = 0;
    model.config_value.filter_lo = 0;
    model.config_value.filter_hi = 32'hFFFF_FFFF;
    model.compute();
    assert (model.pairs.size() == 0) else begin $display("model check: unsigned LT"); errors++; end

    // Every operator code on outer 3 against inner 5
    begin
      bit expected[8] = '{0, 1, 1, 1, 0, 0, 0, 0};
      for (int op = 0; op < 8; op++)
        assert (key_match(3'(op), 0, 3, 5) == expected[op]) else begin $display("model check: operator %0d", op); errors++; end
      assert (key_match(OP_LE, 0, 5, 5) && key_match(OP_GE, 0, 5, 5) && !key_match(OP_LT, 0, 5, 5) && !key_match(6, 0, 5, 5))
        else begin $display("model check: operators on equal keys"); errors++; end
      assert (key_match(OP_GT, 1, 1, 32'hFFFF_FFFF) && !key_match(OP_GT, 0, 1, 32'hFFFF_FFFF))
        else begin $display("model check: GT against -1"); errors++; end
    end

    // Filter bounds in both orders; the filtered key keeps its position
    model = new(64);
    model.config_value = make_config(OP_NE, 1, 32'hFFFF_FFFF, 32'h1, 10, 20);
    model.outer_keys = '{5};
    model.inner_keys = '{32'hFFFF_FFFF, 2, 0, 32'hFFFF_FFFE};
    model.compute();
    assert (model.pairs.size() == 2 && model.pairs[0] == {32'd10, 32'd20} && model.pairs[1] == {32'd10, 32'd22})
      else begin $display("model check: signed filter"); errors++; end
    model.config_value.signed_order = 0;
    model.compute();
    assert (model.pairs.size() == 0 && model.beats.size() == 1 && model.beats[0].keep == 16'h0000 && model.beats[0].last)
      else begin $display("model check: unsigned filter with lo above hi"); errors++; end

    // OIDs wrap, and the second outer block comes after every pass of the first
    model = new(64);
    model.config_value = make_config(OP_NE, 0, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FF00, 32'hFFFF_FFFF);
    for (int index = 0; index < 257; index++)
      model.outer_keys.push_back(0);
    model.inner_keys = '{1};
    model.compute();
    assert (model.pairs.size() == 257 && model.pairs[255] == {32'hFFFF_FFFF, 32'hFFFF_FFFF} && model.pairs[256] == {32'h0, 32'hFFFF_FFFF})
      else begin $display("model check: OID wrap"); errors++; end
    assert (model.beats.size() == 129 && model.beats[128].keep == 16'h00FF && model.beats[128].last && !model.beats[127].last)
      else begin $display("model check: 257 pairs in 129 beats"); errors++; end
    assert (model.block_pair_first.size() == 2 && model.block_pair_first[0] == 0 && model.block_pair_first[1] == 256)
      else begin $display("model check: block pair starts"); errors++; end

    // Block pairs of a short second inner block
    model = new(64);
    model.config_value = make_config(OP_EQ, 0, 32'h0, 32'hFFFF_FFFF, 0, 0);
    model.outer_keys = '{7};
    for (int index = 0; index < 257; index++)
      model.inner_keys.push_back(index == 3 ? 8 : 7);
    model.compute();
    assert (model.pairs.size() == 256 && model.pairs[3] == {32'd0, 32'd4} && model.pairs[255] == {32'd0, 32'd256} &&
            model.block_pair_first[1] == 255)
      else begin $display("model check: short inner block"); errors++; end

    // Empty relations
    model = new(64);
    model.config_value = make_config(OP_NE, 0, 32'h0, 32'hFFFF_FFFF, 0, 0);
    model.inner_keys = '{1, 2, 3};
    model.compute();
    assert (model.pairs.size() == 0 && model.beats.size() == 1 && model.beats[0].keep == 0 && model.beats[0].last &&
            model.block_pair_first.size() == 0)
      else begin $display("model check: empty outer relation"); errors++; end

    return errors;
  endfunction

endpackage
