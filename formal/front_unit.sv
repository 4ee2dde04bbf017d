// Dispatcher and tile 0 wired as in mld_top, in functional mode, with the
// checks of the top's mutant proofs. Everything else the top feeds them is a
// free input here.
module front_unit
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

  logic read_enable;
  logic read_next;
  logic [7:0] read_address;
  logic [8:0] dispatched;
  logic [8:0] dispatched_next;
  logic [8*32-1:0] cfg_set;
  logic [1:0] chain_valid;
  logic [1:0] chain_first;
  logic [1:0][LEVEL_W-1:0] chain_level;
  logic [1:0][TAG_W-1:0] chain_tag;
  logic [1:0][VSLOT_W-1:0] chain_slot;
  logic [1:0] chain_mark;
  logic [1:0][2*WORD_W-1:0] chain_surv;
  logic [1:0][ROW_W-1:0] chain_r;
  logic [3:0] scan_out;
  logic path_valid;
  logic [VSLOT_W-1:0] path_slot;
  logic [PATH_BEAT_W-1:0] path_beat;
  logic [2*EW-1:0] path_entry;

  mld_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .z_available    (z_available),
    .row_available  (row_available),
    .read_enable    (read_enable),
    .read_next      (read_next),
    .read_address   (read_address),
    .dispatched     (dispatched),
    .dispatched_next(dispatched_next),
    .read_z         (read_z),
    .read_row       (read_row),
    .set_arrived    (set_arrived),
    .set_data       (set_data),
    .mark_returned  (mark_returned),
    .cfg_set        (cfg_set),
    .west_valid     (chain_valid[0]),
    .west_first     (chain_first[0]),
    .west_tag       (chain_tag[0]),
    .west_slot      (chain_slot[0]),
    .west_mark      (chain_mark[0]),
    .west_surv      (chain_surv[0]),
    .west_r         (chain_r[0])
  );

  assign chain_level[0] = '0;

  mld_tile u_tile0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out),
    .west_valid   (chain_valid[0]),
    .west_first   (chain_first[0]),
    .west_level   (chain_level[0]),
    .west_tag     (chain_tag[0]),
    .west_slot    (chain_slot[0]),
    .west_mark    (chain_mark[0]),
    .west_surv    (chain_surv[0]),
    .west_r       (chain_r[0]),
    .east_valid   (chain_valid[1]),
    .east_first   (chain_first[1]),
    .east_level   (chain_level[1]),
    .east_tag     (chain_tag[1]),
    .east_slot    (chain_slot[1]),
    .east_mark    (chain_mark[1]),
    .east_surv    (chain_surv[1]),
    .east_r       (chain_r[1]),
    .path_valid   (path_valid),
    .path_slot    (path_slot),
    .path_beat    (path_beat),
    .path_entry   (path_entry),
    .cfg_threshold(cfg_set[15:0]),
    .cfg_margin   (cfg_set[31:16])
  );

  // Survivor 108: table_load on every beat in u_tile0
  // The table loads on the design's cycles and on extra ones. An extra load
  // must write back the table it already holds.
`ifdef CHECK_TOP_108
  logic load_design;
  logic load_extra;

  assign load_design = u_tile0.u_ctrl.stage_valid[0] & (u_tile0.u_ctrl.stage_beat[0] == '0);
  assign load_extra = u_tile0.table_load & ~load_design;

  always_comb begin
    if (load_design) begin
      assert (u_tile0.table_load);
    end
    if (load_extra) begin
      assert (u_tile0.u_rctx.table_next == u_tile0.u_rctx.symbol_table);
    end
  end

  // Extra loads happen, after a table has been loaded from a nonzero diagonal
  always_comb begin
    cover (load_extra && u_tile0.u_rctx.diagonal != '0);
  end
`endif

  // Pair pointers of tile 0, for the proofs of survivors 6 and 8
  // The write, head and tail pointers walk the same ring, and stay as far
  // apart as the beats in flight between their stages. Without this the
  // induction may start from a write pointer of zeros, which no run reaches
  // and which lasts until the next reset.
`ifdef CHECK_TOP_6
`define CHECK_POINTERS
`endif
`ifdef CHECK_TOP_8
`define CHECK_POINTERS
`endif

`ifdef CHECK_POINTERS
  function automatic logic one_hot(logic [PAIRS-1:0] pair);
    return pair != '0 && (pair & (pair - 1'b1)) == '0;
  endfunction

  function automatic logic [PAIRS-1:0] rotate(logic [PAIRS-1:0] pair, int steps);
    for (int n = 0; n < steps; n++) begin
      pair = {pair[PAIRS-2:0], pair[PAIRS-1]};
    end
    return pair;
  endfunction

  logic [6:0] stage_valid;
  logic [5:0][PAIRS-1:0] stage_pair;

  assign stage_valid = u_tile0.u_ctrl.stage_valid[6:0];

  // Pair of the beat in each stage, from the tail pointer back
  always_comb begin
    stage_pair[5] = u_tile0.u_ctrl.tail_pair;
    for (int k = 4; k >= 0; k--) begin
      stage_pair[k] = rotate(stage_pair[k + 1], int'(stage_valid[k + 1]));
    end
  end

  always_comb begin
    if (u_tile0.u_ctrl.reset_hold) begin
      assert (one_hot(u_tile0.u_ctrl.write_pair));
      assert (one_hot(u_tile0.u_ctrl.tail_pair));
    end
    assert (u_tile0.u_ctrl.head_pair == stage_pair[1]);
    assert (u_tile0.u_ctrl.write_pair == rotate(stage_pair[0], int'(stage_valid[0])));
  end
`endif

  // Survivor 6: boundary T[10] left out of parent 1's count in state 0
  // We count again as the design does, and show that the mutant's count
  // differs only for parent 1 and only while it is empty. Parent 1 of tile 0
  // is empty on every beat, so in every sorter its child is unoccupied in the
  // order stage, fails the pass whatever its metric, and never takes the place
  // of the held entry. Its symbol and slots, which the count changes, are then
  // never copied into a list.
`ifdef CHECK_TOP_6
  logic [1:0][HEAD_W-1:0] head;
  logic [1:0][STATES-1:0][1:0] design_count;

  assign head[0] = u_tile0.read_a;
  assign head[1] = u_tile0.read_b;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < STATES; s++) begin
        design_count[p][s] = '0;
        for (int m = 0; m < 3; m++) begin
          if (signed'(T_W'(signed'(head[p][METRIC_W +: SLOT_W]))) > signed'(u_tile0.symbol_table[s + 4 * m + 2])) begin
            design_count[p][s] = design_count[p][s] + 2'd1;
          end
        end
      end
    end
  end

  always_comb begin
    if (u_tile0.slice_enable) begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < STATES; s++) begin
          if (u_tile0.u_slicer.count[p][s] != design_count[p][s]) begin
            assert (p == 1 && head[p][METRIC_W-1:0] == METRIC_EMPTY);
          end
        end
      end
    end
    if (u_tile0.order_enable) begin
      assert (!u_tile0.child_occupied[1]);
    end
    if (u_tile0.merge_enable) begin
      assert (u_tile0.g_state[0].u_sorter.candidate_position[1] != '0);
      assert (u_tile0.g_state[1].u_sorter.candidate_position[1] != '0);
      assert (u_tile0.g_state[2].u_sorter.candidate_position[1] != '0);
      assert (u_tile0.g_state[3].u_sorter.candidate_position[1] != '0);
    end
  end

  // Parent 1 empty in every stage up to the merge
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int q = 0; q < PAIRS; q++) begin
        if (stage_valid[k] && stage_pair[k][q]) begin
          assert (u_tile0.u_regfile.entry[2 * q + 1][METRIC_W-1:0] == METRIC_EMPTY);
        end
      end
    end
    if (stage_valid[2]) begin
      assert (!u_tile0.u_slicer.occupied[1]);
    end
    if (stage_valid[3]) begin
      assert (!u_tile0.u_metric.error_occupied[1]);
    end
    if (stage_valid[4]) begin
      assert (!u_tile0.u_metric.square_occupied[1]);
    end
    if (stage_valid[6]) begin
      assert (u_tile0.g_state[0].u_sorter.candidate_metric[1] == METRIC_EMPTY);
      assert (u_tile0.g_state[1].u_sorter.candidate_metric[1] == METRIC_EMPTY);
      assert (u_tile0.g_state[2].u_sorter.candidate_metric[1] == METRIC_EMPTY);
      assert (u_tile0.g_state[3].u_sorter.candidate_metric[1] == METRIC_EMPTY);
      assert (!u_tile0.g_state[0].u_sorter.candidate_swap);
      assert (!u_tile0.g_state[1].u_sorter.candidate_swap);
      assert (!u_tile0.g_state[2].u_sorter.candidate_swap);
      assert (!u_tile0.g_state[3].u_sorter.candidate_swap);
    end
  end

  // A changed count followed to the merge
  logic [6:2] changed_stage;

  always_ff @(posedge clk) begin
    changed_stage <= {changed_stage[5:2], u_tile0.slice_enable && u_tile0.u_slicer.count[1][0] != design_count[1][0]};
  end

  always_comb begin
    cover (u_tile0.merge_enable && changed_stage[6]);
  end
`endif

  // Survivor 8: slot 6 bit 2 set in the empty parent 0 of later beats
  // We mark each even entry that holds a word other than the design's, and
  // show that such a word is empty and differs only in slots 1 to 7, which
  // the residual array alone reads, on port C. A child built from a marked
  // entry is unoccupied in the order stage and never placed in a held list.
`ifdef CHECK_TOP_8
  logic [WORD_W-1:0] design_word;
  logic word_changed;
  logic [PAIRS-1:0] changed_word;
  logic changed_tail;
  logic candidate_changed;
  logic candidate_reached;

`ifdef BAD_PROPERTY
  // Root words marked too, as if the change were in the root
  assign design_word = EMPTY_WORD;
`else
  assign design_word = chain_first[0] ? u_dispatch.root : EMPTY_WORD;
`endif

  assign word_changed = chain_surv[0][WORD_W-1:0] != design_word;

  always_ff @(posedge clk) begin
    for (int q = 0; q < PAIRS; q++) begin
      if (u_tile0.write_enable[q]) begin
        changed_word[q] <= word_changed;
      end
    end
  end

  assign changed_tail = |(u_tile0.select_tail & changed_word);

  always_ff @(posedge clk) begin
    if (u_tile0.order_enable) begin
      candidate_changed <= changed_tail;
      candidate_reached <= changed_tail & u_tile0.column_mask[5];
    end
  end

  always_comb begin
    assert (chain_surv[0][2*WORD_W-1:WORD_W] == EMPTY_WORD);
    if (chain_valid[0] && word_changed) begin
      assert (chain_surv[0][HEAD_W-1:0] == design_word[HEAD_W-1:0]);
      assert (design_word[METRIC_W-1:0] == METRIC_EMPTY);
    end
    if (u_tile0.order_enable && changed_tail) begin
      assert (!u_tile0.child_occupied[0]);
    end
    if (u_tile0.merge_enable && candidate_changed) begin
      assert (u_tile0.g_state[0].u_sorter.candidate_position[0] != '0);
      assert (u_tile0.g_state[1].u_sorter.candidate_position[0] != '0);
      assert (u_tile0.g_state[2].u_sorter.candidate_position[0] != '0);
      assert (u_tile0.g_state[3].u_sorter.candidate_position[0] != '0);
    end
  end

  // A marked parent 0 empty in every stage up to the merge
  always_comb begin
    for (int q = 0; q < PAIRS; q++) begin
      if (changed_word[q]) begin
        assert (u_tile0.u_regfile.entry[2 * q][METRIC_W-1:0] == METRIC_EMPTY);
      end
    end
    if (stage_valid[2] && |(stage_pair[2] & changed_word)) begin
      assert (!u_tile0.u_slicer.occupied[0]);
    end
    if (stage_valid[3] && |(stage_pair[3] & changed_word)) begin
      assert (!u_tile0.u_metric.error_occupied[0]);
    end
    if (stage_valid[4] && |(stage_pair[4] & changed_word)) begin
      assert (!u_tile0.u_metric.square_occupied[0]);
    end
    if (stage_valid[6] && candidate_changed) begin
      assert (u_tile0.g_state[0].u_sorter.candidate_metric[0] == METRIC_EMPTY);
      assert (u_tile0.g_state[1].u_sorter.candidate_metric[0] == METRIC_EMPTY);
      assert (u_tile0.g_state[2].u_sorter.candidate_metric[0] == METRIC_EMPTY);
      assert (u_tile0.g_state[3].u_sorter.candidate_metric[0] == METRIC_EMPTY);
    end
  end

  // The changed bit reaches a merge through an unmasked slot
  always_comb begin
    cover (u_tile0.merge_enable && candidate_reached);
  end
`endif

endmodule
