// Equivalence of the front unit with and without a mutant. Both copies start
// from zeros and see the same inputs. Every output and every register that
// holds its value across vectors must match, and the pipeline registers in
// between are left to the induction depth.
module front_miter
  import mld_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  z_available,
  input  logic                  row_available,
  input  logic [111:0]          read_z,
  input  logic [ROW_W-1:0]      read_row,
  input  logic                  set_arrived,
  input  logic [8*32-1:0]       set_data,
  input  logic                  mark_returned
);

  front_unit u_design (.*);
  front_unit_mutant u_mutant (.*);

  // Outputs of the dispatcher and tile 0 to the rest of the top
  always_comb begin
    assert (u_design.read_enable == u_mutant.read_enable);
    assert (u_design.read_next == u_mutant.read_next);
    assert (u_design.read_address == u_mutant.read_address);
    assert (u_design.dispatched == u_mutant.dispatched);
    assert (u_design.dispatched_next == u_mutant.dispatched_next);
    assert (u_design.cfg_set == u_mutant.cfg_set);
    assert (u_design.chain_valid[1] == u_mutant.chain_valid[1]);
    assert (u_design.chain_first[1] == u_mutant.chain_first[1]);
    assert (u_design.chain_level[1] == u_mutant.chain_level[1]);
    assert (u_design.chain_tag[1] == u_mutant.chain_tag[1]);
    assert (u_design.chain_slot[1] == u_mutant.chain_slot[1]);
    assert (u_design.chain_mark[1] == u_mutant.chain_mark[1]);
    assert (u_design.chain_surv[1] == u_mutant.chain_surv[1]);
    assert (u_design.chain_r[1] == u_mutant.chain_r[1]);
    assert (u_design.path_valid == u_mutant.path_valid);
    assert (u_design.path_slot == u_mutant.path_slot);
    assert (u_design.path_beat == u_mutant.path_beat);
    assert (u_design.path_entry == u_mutant.path_entry);
    assert (u_design.scan_out == u_mutant.scan_out);
  end

  // Dispatcher registers
  always_comb begin
    assert (u_design.u_dispatch.armed_q == u_mutant.u_dispatch.armed_q);
    assert (u_design.u_dispatch.pending_q == u_mutant.u_dispatch.pending_q);
    assert (u_design.u_dispatch.in_flight_q == u_mutant.u_dispatch.in_flight_q);
    assert (u_design.u_dispatch.returned_q == u_mutant.u_dispatch.returned_q);
    assert (u_design.u_dispatch.spacing_q == u_mutant.u_dispatch.spacing_q);
    assert (u_design.u_dispatch.dispatched_q == u_mutant.u_dispatch.dispatched_q);
    assert (u_design.u_dispatch.read_q == u_mutant.u_dispatch.read_q);
    assert (u_design.u_dispatch.read_address_q == u_mutant.u_dispatch.read_address_q);
    assert (u_design.u_dispatch.read_mark_q == u_mutant.u_dispatch.read_mark_q);
    assert (u_design.u_dispatch.load_q == u_mutant.u_dispatch.load_q);
    assert (u_design.u_dispatch.cfg_load_q == u_mutant.u_dispatch.cfg_load_q);
    assert (u_design.u_dispatch.cfg_q == u_mutant.u_dispatch.cfg_q);
    assert (u_design.u_dispatch.z_q == u_mutant.u_dispatch.z_q);
    assert (u_design.u_dispatch.row_q == u_mutant.u_dispatch.row_q);
    assert (u_design.u_dispatch.tag_q == u_mutant.u_dispatch.tag_q);
    assert (u_design.u_dispatch.mark_q == u_mutant.u_dispatch.mark_q);
    assert (u_design.u_dispatch.valid_q == u_mutant.u_dispatch.valid_q);
    assert (u_design.u_dispatch.beat_q == u_mutant.u_dispatch.beat_q);
  end

  // Tile control
  always_comb begin
    assert (u_design.u_tile0.u_ctrl.reset_hold == u_mutant.u_tile0.u_ctrl.reset_hold);
    assert (u_design.u_tile0.u_ctrl.in_beat == u_mutant.u_tile0.u_ctrl.in_beat);
    assert (u_design.u_tile0.u_ctrl.write_pair == u_mutant.u_tile0.u_ctrl.write_pair);
    assert (u_design.u_tile0.u_ctrl.capture_slot == u_mutant.u_tile0.u_ctrl.capture_slot);
    assert (u_design.u_tile0.u_ctrl.stage_valid == u_mutant.u_tile0.u_ctrl.stage_valid);
    assert (u_design.u_tile0.u_ctrl.stage_beat == u_mutant.u_tile0.u_ctrl.stage_beat);
    assert (u_design.u_tile0.u_ctrl.stage_mark == u_mutant.u_tile0.u_ctrl.stage_mark);
    assert (u_design.u_tile0.u_ctrl.head_pair == u_mutant.u_tile0.u_ctrl.head_pair);
    assert (u_design.u_tile0.u_ctrl.tail_pair == u_mutant.u_tile0.u_ctrl.tail_pair);
    assert (u_design.u_tile0.u_ctrl.threshold == u_mutant.u_tile0.u_ctrl.threshold);
    assert (u_design.u_tile0.u_ctrl.margin == u_mutant.u_tile0.u_ctrl.margin);
    assert (u_design.u_tile0.u_ctrl.out_slot == u_mutant.u_tile0.u_ctrl.out_slot);
  end

  // Entry pointers of the design: one-hot, and the read pointers trail the
  // write pointer by the beats in flight between them. From the start of
  // zeros they are all zero until the first reset cycle.
  logic [PAIRS-1:0] write_pair;
  logic [PAIRS-1:0] head_pair;
  logic [PAIRS-1:0] tail_pair;
  logic [7:0] stage_valid;
  logic [2:0] head_lag;
  logic [2:0] tail_lag;
  logic [PAIRS-1:0] head_expected;
  logic [PAIRS-1:0] tail_expected;

  assign write_pair = u_design.u_tile0.u_ctrl.write_pair;
  assign head_pair = u_design.u_tile0.u_ctrl.head_pair;
  assign tail_pair = u_design.u_tile0.u_ctrl.tail_pair;
  assign stage_valid = u_design.u_tile0.u_ctrl.stage_valid;

  always_comb begin
    head_lag = 3'(stage_valid[0]) + 3'(stage_valid[1]);
    tail_lag = head_lag;
    for (int n = 2; n < 6; n++) begin
      tail_lag = tail_lag + 3'(stage_valid[n]);
    end
    head_expected = write_pair;
    tail_expected = write_pair;
    for (int n = 0; n < 6; n++) begin
      if (3'(n) < head_lag) begin
        head_expected = {head_expected[0], head_expected[PAIRS-1:1]};
      end
      if (3'(n) < tail_lag) begin
        tail_expected = {tail_expected[0], tail_expected[PAIRS-1:1]};
      end
    end
    if (write_pair == '0) begin
      assert (!u_design.u_tile0.u_ctrl.reset_hold && head_pair == '0 && tail_pair == '0 && stage_valid == '0);
    end else begin
      assert ((write_pair & (write_pair - 1'b1)) == '0);
      assert (head_pair == head_expected);
      assert (tail_pair == tail_expected);
    end
  end

  // R context
  always_comb begin
    for (int s = 0; s < ROW_SLOTS; s++) begin
      assert (u_design.u_tile0.u_rctx.row_slot[s] == u_mutant.u_tile0.u_rctx.row_slot[s]);
    end
    assert (u_design.u_tile0.u_rctx.diagonal == u_mutant.u_tile0.u_rctx.diagonal);
    assert (u_design.u_tile0.u_rctx.first_column == u_mutant.u_tile0.u_rctx.first_column);
    assert (u_design.u_tile0.u_rctx.first_mask == u_mutant.u_tile0.u_rctx.first_mask);
    assert (u_design.u_tile0.u_rctx.symbol_table == u_mutant.u_tile0.u_rctx.symbol_table);
    assert (u_design.u_tile0.u_rctx.hop_column == u_mutant.u_tile0.u_rctx.hop_column);
    assert (u_design.u_tile0.u_rctx.hop_mask == u_mutant.u_tile0.u_rctx.hop_mask);
  end

  // Register file. Survivor 8 may set bit 102 of an even entry, and only of
  // one whose metric is empty.
  always_comb begin
    for (int e = 0; e < 2 * PAIRS; e++) begin
`ifdef SURVIVOR_8
      if (e % 2 == 0) begin
        assert (((u_design.u_tile0.u_regfile.entry[e] ^ u_mutant.u_tile0.u_regfile.entry[e]) & ~(WORD_W'(1) << 102)) == '0);
        if (u_design.u_tile0.u_regfile.entry[e][102] != u_mutant.u_tile0.u_regfile.entry[e][102]) begin
          assert (u_design.u_tile0.u_regfile.entry[e][METRIC_W-1:0] == METRIC_EMPTY);
        end
      end else begin
        assert (u_design.u_tile0.u_regfile.entry[e] == u_mutant.u_tile0.u_regfile.entry[e]);
      end
`else
      assert (u_design.u_tile0.u_regfile.entry[e] == u_mutant.u_tile0.u_regfile.entry[e]);
`endif
    end
  end

`ifdef SURVIVOR_6
  // Survivor 6 changes the symbol and table entry of parent 1 in state 0, and
  // only while that parent is empty. The odd entries hold empty words once
  // written, and every pipeline register matches except the state 0 values
  // of parent 1, which may differ only beside an empty parent 1, a saturated
  // child or a failed candidate.
  logic differ_slice;
  logic differ_error;
  logic differ_square;
  logic differ_child;
  logic differ_residual;
  logic differ_candidate;

  assign differ_slice = u_design.u_tile0.u_slicer.symbol_high[1][0] != u_mutant.u_tile0.u_slicer.symbol_high[1][0]
    || u_design.u_tile0.u_slicer.reference[1][0] != u_mutant.u_tile0.u_slicer.reference[1][0];
  assign differ_error = u_design.u_tile0.u_metric.magnitude[1][0] != u_mutant.u_tile0.u_metric.magnitude[1][0]
    || u_design.u_tile0.u_metric.error_over[1][0] != u_mutant.u_tile0.u_metric.error_over[1][0]
    || u_design.u_tile0.u_metric.error_symbol_high[1][0] != u_mutant.u_tile0.u_metric.error_symbol_high[1][0];
  assign differ_square = u_design.u_tile0.u_metric.part_high[1][0] != u_mutant.u_tile0.u_metric.part_high[1][0]
    || u_design.u_tile0.u_metric.part_cross[1][0] != u_mutant.u_tile0.u_metric.part_cross[1][0]
    || u_design.u_tile0.u_metric.part_low[1][0] != u_mutant.u_tile0.u_metric.part_low[1][0]
    || u_design.u_tile0.u_metric.distance_over[1][0] != u_mutant.u_tile0.u_metric.distance_over[1][0]
    || u_design.u_tile0.u_metric.square_symbol_high[1][0] != u_mutant.u_tile0.u_metric.square_symbol_high[1][0];
  assign differ_child = u_design.u_tile0.u_metric.child_symbol_high[1][0] != u_mutant.u_tile0.u_metric.child_symbol_high[1][0];
  assign differ_residual = u_design.u_tile0.u_residual.child_slots[1][0] != u_mutant.u_tile0.u_residual.child_slots[1][0];
  assign differ_candidate = u_design.u_tile0.g_state[0].u_sorter.candidate_symbol_high[1] != u_mutant.u_tile0.g_state[0].u_sorter.candidate_symbol_high[1];

  always_comb begin
    for (int q = 0; q < PAIRS; q++) begin
      assert (u_design.u_tile0.u_regfile.entry[2 * q + 1] == EMPTY_WORD || u_design.u_tile0.u_regfile.entry[2 * q + 1] == '0);
    end

    assert (u_design.u_tile0.u_slicer.slot0 == u_mutant.u_tile0.u_slicer.slot0);
    assert (u_design.u_tile0.u_slicer.parent_metric == u_mutant.u_tile0.u_slicer.parent_metric);
    assert (u_design.u_tile0.u_slicer.occupied == u_mutant.u_tile0.u_slicer.occupied);
    assert (u_design.u_tile0.u_metric.error_parent_metric == u_mutant.u_tile0.u_metric.error_parent_metric);
    assert (u_design.u_tile0.u_metric.error_occupied == u_mutant.u_tile0.u_metric.error_occupied);
    assert (u_design.u_tile0.u_metric.square_parent_metric == u_mutant.u_tile0.u_metric.square_parent_metric);
    assert (u_design.u_tile0.u_metric.square_occupied == u_mutant.u_tile0.u_metric.square_occupied);
    assert (u_design.u_tile0.u_metric.child_metric == u_mutant.u_tile0.u_metric.child_metric);
    assert (u_design.u_tile0.u_metric.child_occupied == u_mutant.u_tile0.u_metric.child_occupied);

    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < STATES; t++) begin
        if (p == 0 || t != 0) begin
          assert (u_design.u_tile0.u_slicer.symbol_high[p][t] == u_mutant.u_tile0.u_slicer.symbol_high[p][t]);
          assert (u_design.u_tile0.u_slicer.reference[p][t] == u_mutant.u_tile0.u_slicer.reference[p][t]);
          assert (u_design.u_tile0.u_metric.magnitude[p][t] == u_mutant.u_tile0.u_metric.magnitude[p][t]);
          assert (u_design.u_tile0.u_metric.error_over[p][t] == u_mutant.u_tile0.u_metric.error_over[p][t]);
          assert (u_design.u_tile0.u_metric.error_symbol_high[p][t] == u_mutant.u_tile0.u_metric.error_symbol_high[p][t]);
          assert (u_design.u_tile0.u_metric.part_high[p][t] == u_mutant.u_tile0.u_metric.part_high[p][t]);
          assert (u_design.u_tile0.u_metric.part_cross[p][t] == u_mutant.u_tile0.u_metric.part_cross[p][t]);
          assert (u_design.u_tile0.u_metric.part_low[p][t] == u_mutant.u_tile0.u_metric.part_low[p][t]);
          assert (u_design.u_tile0.u_metric.distance_over[p][t] == u_mutant.u_tile0.u_metric.distance_over[p][t]);
          assert (u_design.u_tile0.u_metric.square_symbol_high[p][t] == u_mutant.u_tile0.u_metric.square_symbol_high[p][t]);
          assert (u_design.u_tile0.u_metric.child_symbol_high[p][t] == u_mutant.u_tile0.u_metric.child_symbol_high[p][t]);
          assert (u_design.u_tile0.u_residual.child_slots[p][t] == u_mutant.u_tile0.u_residual.child_slots[p][t]);
        end
      end
    end

    if (differ_slice) begin
      assert (u_design.u_tile0.u_slicer.parent_metric[1] == METRIC_EMPTY);
    end
    if (differ_error) begin
      assert (u_design.u_tile0.u_metric.error_parent_metric[1] == METRIC_EMPTY);
    end
    if (differ_square) begin
      assert (u_design.u_tile0.u_metric.square_parent_metric[1] == METRIC_EMPTY);
    end
    if (differ_child) begin
      assert (!u_design.u_tile0.u_metric.child_occupied[1]);
    end
    if (differ_residual || differ_candidate) begin
      assert (u_design.u_tile0.g_state[0].u_sorter.candidate_metric[1] == METRIC_EMPTY);
      assert (!u_design.u_tile0.g_state[0].u_sorter.candidate_swap);
    end
  end

  for (genvar t = 0; t < STATES; t++) begin : g_candidate
    always_comb begin
      assert (u_design.u_tile0.g_state[t].u_sorter.candidate_metric == u_mutant.u_tile0.g_state[t].u_sorter.candidate_metric);
      assert (u_design.u_tile0.g_state[t].u_sorter.candidate_beat == u_mutant.u_tile0.g_state[t].u_sorter.candidate_beat);
      assert (u_design.u_tile0.g_state[t].u_sorter.candidate_swap == u_mutant.u_tile0.g_state[t].u_sorter.candidate_swap);
      assert (u_design.u_tile0.g_state[t].u_sorter.candidate_symbol_high[0] == u_mutant.u_tile0.g_state[t].u_sorter.candidate_symbol_high[0]);
      if (t != 0) begin
        assert (u_design.u_tile0.g_state[t].u_sorter.candidate_symbol_high[1] == u_mutant.u_tile0.g_state[t].u_sorter.candidate_symbol_high[1]);
      end
    end
  end
`endif

  // Held lists, running limit and output buffer
  always_comb begin
    assert (u_design.u_tile0.pair_limit == u_mutant.u_tile0.pair_limit);
    assert (u_design.u_tile0.list_metric == u_mutant.u_tile0.list_metric);
    assert (u_design.u_tile0.list_parent == u_mutant.u_tile0.list_parent);
    assert (u_design.u_tile0.list_symbol == u_mutant.u_tile0.list_symbol);
    assert (u_design.u_tile0.list_slots == u_mutant.u_tile0.list_slots);
    assert (u_design.u_tile0.u_outbuf.limit == u_mutant.u_tile0.u_outbuf.limit);
    assert (u_design.u_tile0.u_outbuf.buffer == u_mutant.u_tile0.u_outbuf.buffer);
    assert (u_design.u_tile0.u_outbuf.buffer_keep == u_mutant.u_tile0.u_outbuf.buffer_keep);
  end

endmodule
