// R context of the tile. Each vector's R row and context wait in a ring of
// row slots from its first beat until it leaves, when they move into the east_
// registers for its output beats. At the first beat we also pick the level's
// diagonal entry and column out of west_r. The diagonal gives the symbol table
// Rii * (2k - 15) for the slicer, and the column is handed down a chain of
// registers so that it reaches the residual update with the vector's first
// pair.
module mld_rctx
  import mld_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,

  // Capture at the first beat
  input  logic                              capture,
  input  logic [ROW_SLOTS-1:0]              capture_slot,
  input  logic [ROW_W-1:0]                  west_r,
  input  logic [LEVEL_W-1:0]                west_level,
  input  logic [TAG_W-1:0]                  west_tag,
  input  logic [VSLOT_W-1:0]                west_slot,
  input  logic                              west_mark,

  // Per-vector loads down the pipeline
  input  logic                              table_load,
  input  logic [COLUMN_HOPS-1:0]            column_load,
  output logic [SYMBOLS-1:0][T_W-1:0]       symbol_table,
  output logic [CHILD_SLOTS-1:0][R_W-1:0]   column,
  output logic [CHILD_SLOTS-1:0]            column_mask,

  // Row and context of the leaving vector
  input  logic                              out_load,
  input  logic [ROW_SLOTS-1:0]              out_slot,
  output logic [ROW_W-1:0]                  east_r,
  output logic [LEVEL_W-1:0]                east_level,
  output logic [TAG_W-1:0]                  east_tag,
  output logic [VSLOT_W-1:0]                east_slot,
  output logic                              east_mark
);

  localparam int CONTEXT_W = LEVEL_W + TAG_W + VSLOT_W + 1;

  // Row slots
  logic [ROW_W+CONTEXT_W-1:0] row_slot [ROW_SLOTS];

  for (genvar s = 0; s < ROW_SLOTS; s++) begin : g_row_slot
    logic slot_clk;
    logic [ROW_W+CONTEXT_W-1:0] row;

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture & capture_slot[s]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row <= {west_mark, west_slot, west_tag, west_level, west_r};
    end

    assign row_slot[s] = row;
  end

  // Column pick by level
  logic [DIMS-1:0] level_hit;
  logic [R_W-1:0] pick_diagonal;
  logic [CHILD_SLOTS-1:0][R_W-1:0] pick_column;
  logic [CHILD_SLOTS-1:0] pick_mask;

  always_comb begin
    for (int i = 0; i < DIMS; i++) begin
      level_hit[i] = west_level == LEVEL_W'(DIMS - 1 - i);
    end
  end

  always_comb begin
    pick_diagonal = '0;
    pick_column = '0;
    pick_mask = '0;
    for (int i = 0; i < DIMS; i++) begin
      pick_diagonal = pick_diagonal | (west_r[R_W * START[i] +: R_W] & {R_W{level_hit[i]}});
      for (int j = 0; j < i; j++) begin
        pick_column[j] = pick_column[j] | (west_r[R_W * (START[i] + 1 + j) +: R_W] & {R_W{level_hit[i]}});
        pick_mask[j] = pick_mask[j] | level_hit[i];
      end
    end
  end

  // First column stage, loaded with the row
  logic capture_clk;
  logic signed [R_W-1:0] diagonal;
  logic [CHILD_SLOTS-1:0][R_W-1:0] first_column;
  logic [CHILD_SLOTS-1:0] first_mask;

  mld_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    diagonal <= pick_diagonal;
    first_column <= pick_column;
    first_mask <= pick_mask;
  end

  // Symbol table
  logic [SYMBOLS-1:0][T_W-1:0] table_next;
  logic table_clk;

  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      table_next[k] = T_W'(diagonal * signed'(T_W'(2 * k - 15)));
    end
  end

  mld_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (table_load),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    symbol_table <= table_next;
  end

  // Column hops to the residual stage
  logic [COLUMN_HOPS:0][CHILD_SLOTS-1:0][R_W-1:0] hop_column;
  logic [COLUMN_HOPS:0][CHILD_SLOTS-1:0] hop_mask;

  assign hop_column[0] = first_column;
  assign hop_mask[0] = first_mask;

  for (genvar h = 1; h <= COLUMN_HOPS; h++) begin : g_hop
    logic hop_clk;

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (column_load[h - 1]),
      .test_enable(scan_en),
      .gated_clk  (hop_clk)
    );

    always_ff @(posedge hop_clk) begin
      hop_column[h] <= hop_column[h - 1];
      hop_mask[h] <= hop_mask[h - 1];
    end
  end

  assign column = hop_column[COLUMN_HOPS];
  assign column_mask = hop_mask[COLUMN_HOPS];

  // Leaving vector
  logic [ROW_W+CONTEXT_W-1:0] out_pick;
  logic out_clk;

  always_comb begin
    out_pick = '0;
    for (int s = 0; s < ROW_SLOTS; s++) begin
      out_pick = out_pick | (row_slot[s] & {(ROW_W + CONTEXT_W){out_slot[s]}});
    end
  end

  mld_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    east_r <= out_pick[ROW_W-1:0];
    east_level <= out_pick[ROW_W +: LEVEL_W] + LEVEL_W'(1);
    east_tag <= out_pick[ROW_W + LEVEL_W +: TAG_W];
    east_slot <= out_pick[ROW_W + LEVEL_W + TAG_W +: VSLOT_W];
    east_mark <= out_pick[ROW_W + CONTEXT_W - 1];
  end

endmodule
