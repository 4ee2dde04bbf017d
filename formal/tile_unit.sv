// Tile in functional mode with the checks of its mutant proofs
module tile_unit
  import mld_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  west_valid,
  input  logic                  west_first,
  input  logic [LEVEL_W-1:0]    west_level,
  input  logic [TAG_W-1:0]      west_tag,
  input  logic [VSLOT_W-1:0]    west_slot,
  input  logic                  west_mark,
  input  logic [2*WORD_W-1:0]   west_surv,
  input  logic [ROW_W-1:0]      west_r,
  input  logic [METRIC_W-1:0]   cfg_threshold,
  input  logic [METRIC_W-1:0]   cfg_margin
);

  logic [3:0] scan_out;
  logic east_valid;
  logic east_first;
  logic [LEVEL_W-1:0] east_level;
  logic [TAG_W-1:0] east_tag;
  logic [VSLOT_W-1:0] east_slot;
  logic east_mark;
  logic [2*WORD_W-1:0] east_surv;
  logic [ROW_W-1:0] east_r;
  logic path_valid;
  logic [VSLOT_W-1:0] path_slot;
  logic [PATH_BEAT_W-1:0] path_beat;
  logic [2*EW-1:0] path_entry;

  // Scan mode is held off, as the sign-off configuration holds scan_en
  mld_tile u_tile (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out),
    .west_valid   (west_valid),
    .west_first   (west_first),
    .west_level   (west_level),
    .west_tag     (west_tag),
    .west_slot    (west_slot),
    .west_mark    (west_mark),
    .west_surv    (west_surv),
    .west_r       (west_r),
    .east_valid   (east_valid),
    .east_first   (east_first),
    .east_level   (east_level),
    .east_tag     (east_tag),
    .east_slot    (east_slot),
    .east_mark    (east_mark),
    .east_surv    (east_surv),
    .east_r       (east_r),
    .path_valid   (path_valid),
    .path_slot    (path_slot),
    .path_beat    (path_beat),
    .path_entry   (path_entry),
    .cfg_threshold(cfg_threshold),
    .cfg_margin   (cfg_margin)
  );

  // Survivor 12: child_occupied[1] stuck at 1 in the pass of state 2
  // The pass only reaches the order stage registers, which load on
  // order_enable alone, so it must equal the design's pass in those cycles.
`ifdef CHECK_TILE_12
  logic pass_design;

  assign pass_design = u_tile.child_occupied[1] & (u_tile.child_metric[1][2] < u_tile.threshold);

  always_comb begin
`ifdef BAD_PROPERTY
    assert (u_tile.g_state[2].u_sorter.pass[1] == pass_design);
`else
    if (u_tile.order_enable) begin
      assert (u_tile.g_state[2].u_sorter.pass[1] == pass_design);
    end
`endif
  end

  // The checked cycles happen, with an empty parent 1 in state 2
  always_comb begin
    cover (u_tile.order_enable && !u_tile.child_occupied[1] && u_tile.g_state[2].u_sorter.pass[1] == 1'b0);
  end
`endif

  // Survivor 108 without the dispatcher, which fails: a free west_ port can
  // start a vector while the tile is in reset, so that no table load follows
  // the capture.
`ifdef CHECK_TOP_108
  logic load_design;
  logic load_extra;

  assign load_design = u_tile.u_ctrl.stage_valid[0] & (u_tile.u_ctrl.stage_beat[0] == '0);
  assign load_extra = u_tile.table_load & ~load_design;

  always_comb begin
    if (load_extra) begin
      assert (u_tile.u_rctx.table_next == u_tile.u_rctx.symbol_table);
    end
  end
`endif

  // Survivor 6 without the dispatcher, which fails: a free west_ port can
  // send an occupied parent 1
`ifdef CHECK_TOP_6
  always_comb begin
    if (u_tile.order_enable) begin
      assert (!u_tile.child_occupied[1]);
    end
  end
`endif

endmodule
