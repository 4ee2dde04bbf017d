// Butterfly-MLD tile, one tree level. Each beat's two parents are written into
// the register file, sliced, and expanded into eight children by the metric
// and residual arrays, and four state sorters merge the children into the
// lists of the M best. The lists leave two survivors a beat, M/2 + 8 cycles after
// the vector's first beat came in, and every port is registered inside the
// tile.
module mld_tile
  import mld_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  // West
  input  logic                      west_valid,
  input  logic                      west_first,
  input  logic [LEVEL_W-1:0]        west_level,
  input  logic [TAG_W-1:0]          west_tag,
  input  logic [VSLOT_W-1:0]        west_slot,
  input  logic                      west_mark,
  input  logic [2*WORD_W-1:0]       west_surv,
  input  logic [ROW_W-1:0]          west_r,

  // East
  output logic                      east_valid,
  output logic                      east_first,
  output logic [LEVEL_W-1:0]        east_level,
  output logic [TAG_W-1:0]          east_tag,
  output logic [VSLOT_W-1:0]        east_slot,
  output logic                      east_mark,
  output logic [2*WORD_W-1:0]       east_surv,
  output logic [ROW_W-1:0]          east_r,

  // Path writes
  output logic                      path_valid,
  output logic [VSLOT_W-1:0]        path_slot,
  output logic [PATH_BEAT_W-1:0]    path_beat,
  output logic [2*EW-1:0]           path_entry,

  // Threshold set
  input  logic [METRIC_W-1:0]       cfg_threshold,
  input  logic [METRIC_W-1:0]       cfg_margin
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Control
  logic [PAIRS-1:0] write_enable;
  logic capture;
  logic [ROW_SLOTS-1:0] capture_slot;
  logic table_load;
  logic [PAIRS-1:0] select_head;
  logic slice_enable;
  logic error_enable;
  logic square_enable;
  logic sum_enable;
  logic [COLUMN_HOPS-1:0] column_load;
  logic [PAIRS-1:0] select_tail;
  logic order_enable;
  logic [BEAT_W-1:0] order_beat;
  logic merge_enable;
  logic merge_first;
  logic [METRIC_W-1:0] threshold;
  logic [METRIC_W-1:0] margin;
  logic out_load;
  logic [ROW_SLOTS-1:0] out_slot;
  logic out_step;
  logic [BEAT_W-1:0] out_beat;

  mld_tile_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .west_valid   (west_valid),
    .west_first   (west_first),
    .west_mark    (west_mark),
    .write_enable (write_enable),
    .capture      (capture),
    .capture_slot (capture_slot),
    .table_load   (table_load),
    .select_head  (select_head),
    .slice_enable (slice_enable),
    .error_enable (error_enable),
    .square_enable(square_enable),
    .sum_enable   (sum_enable),
    .column_load  (column_load),
    .select_tail  (select_tail),
    .order_enable (order_enable),
    .order_beat   (order_beat),
    .merge_enable (merge_enable),
    .merge_first  (merge_first),
    .cfg_threshold(cfg_threshold),
    .cfg_margin   (cfg_margin),
    .threshold    (threshold),
    .margin       (margin),
    .out_load     (out_load),
    .out_slot     (out_slot),
    .out_step     (out_step),
    .out_beat     (out_beat),
    .east_valid   (east_valid),
    .east_first   (east_first),
    .path_valid   (path_valid),
    .path_beat    (path_beat)
  );

  // R context
  logic [SYMBOLS-1:0][T_W-1:0] symbol_table;
  logic [CHILD_SLOTS-1:0][R_W-1:0] column;
  logic [CHILD_SLOTS-1:0] column_mask;

  mld_rctx u_rctx (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     (capture),
    .capture_slot(capture_slot),
    .west_r      (west_r),
    .west_level  (west_level),
    .west_tag    (west_tag),
    .west_slot   (west_slot),
    .west_mark   (west_mark),
    .table_load  (table_load),
    .column_load (column_load),
    .symbol_table(symbol_table),
    .column      (column),
    .column_mask (column_mask),
    .out_load    (out_load),
    .out_slot    (out_slot),
    .east_r      (east_r),
    .east_level  (east_level),
    .east_tag    (east_tag),
    .east_slot   (east_slot),
    .east_mark   (east_mark)
  );

  // The path memory takes the slot from the same register as east_slot.
  assign path_slot = east_slot;

  // Register file
  logic [HEAD_W-1:0] read_a;
  logic [HEAD_W-1:0] read_b;
  logic [TAIL_W-1:0] read_c;
  logic [TAIL_W-1:0] read_d;

  mld_regfile u_regfile (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(write_enable),
    .write_data_0(west_surv[WORD_W-1:0]),
    .write_data_1(west_surv[2*WORD_W-1:WORD_W]),
    .select_head (select_head),
    .select_tail (select_tail),
    .read_a      (read_a),
    .read_b      (read_b),
    .read_c      (read_c),
    .read_d      (read_d)
  );

  // Slicer
  logic [1:0][STATES-1:0][1:0] slice_symbol_high;
  logic [1:0][STATES-1:0][T_W-1:0] reference;
  logic [1:0][SLOT_W-1:0] slot0;
  logic [1:0][METRIC_W-1:0] parent_metric;
  logic [1:0] occupied;

  mld_slicer u_slicer (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (slice_enable),
    .read_a       (read_a),
    .read_b       (read_b),
    .symbol_table (symbol_table),
    .symbol_high  (slice_symbol_high),
    .reference    (reference),
    .slot0        (slot0),
    .parent_metric(parent_metric),
    .occupied     (occupied)
  );

  // Metric array
  logic [1:0][STATES-1:0][METRIC_W-1:0] child_metric;
  logic [1:0][STATES-1:0][1:0] child_symbol_high;
  logic [1:0] child_occupied;

  mld_metric u_metric (
    .clk              (clk),
    .scan_en          (scan_en),
    .error_enable     (error_enable),
    .square_enable    (square_enable),
    .sum_enable       (sum_enable),
    .symbol_high      (slice_symbol_high),
    .reference        (reference),
    .slot0            (slot0),
    .parent_metric    (parent_metric),
    .occupied         (occupied),
    .child_metric     (child_metric),
    .child_symbol_high(child_symbol_high),
    .child_occupied   (child_occupied)
  );

  // Residual array
  logic [1:0][STATES-1:0][CHILD_SLOTS-1:0][SLOT_W-1:0] child_slots;

  mld_residual u_residual (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (order_enable),
    .read_c     (read_c),
    .read_d     (read_d),
    .column     (column),
    .column_mask(column_mask),
    .symbol_high(child_symbol_high),
    .child_slots(child_slots)
  );

  // Sorters
  logic [STATES-1:0][METRIC_W-1:0] pair_limit;
  logic [STATES-1:0][KEEP-1:0][METRIC_W-1:0] list_metric;
  logic [STATES-1:0][KEEP-1:0][PW-1:0] list_parent;
  logic [STATES-1:0][KEEP-1:0][SYMBOL_W-1:0] list_symbol;
  logic [STATES-1:0][KEEP-1:0][CHILD_SLOTS-1:0][SLOT_W-1:0] list_slots;

  for (genvar s = 0; s < STATES; s++) begin : g_state
    mld_sorter #(
      .STATE(2'(s))
    ) u_sorter (
      .clk              (clk),
      .scan_en          (scan_en),
      .order_enable     (order_enable),
      .order_beat       (order_beat),
      .child_metric     ({child_metric[1][s], child_metric[0][s]}),
      .child_occupied   (child_occupied),
      .child_symbol_high({child_symbol_high[1][s], child_symbol_high[0][s]}),
      .threshold        (threshold),
      .margin           (margin),
      .pair_limit       (pair_limit[s]),
      .merge_enable     (merge_enable),
      .merge_first      (merge_first),
      .child_slots      ({child_slots[1][s], child_slots[0][s]}),
      .list_metric      (list_metric[s]),
      .list_parent      (list_parent[s]),
      .list_symbol      (list_symbol[s]),
      .list_slots       (list_slots[s])
    );
  end

  // Output buffer
  mld_outbuf u_outbuf (
    .clk         (clk),
    .scan_en     (scan_en),
    .merge_enable(merge_enable),
    .merge_first (merge_first),
    .pair_limit  (pair_limit),
    .list_metric (list_metric),
    .list_parent (list_parent),
    .list_symbol (list_symbol),
    .list_slots  (list_slots),
    .out_load    (out_load),
    .out_step    (out_step),
    .out_beat    (out_beat),
    .east_surv   (east_surv),
    .path_entry  (path_entry)
  );

endmodule
