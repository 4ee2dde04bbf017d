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

endmodule
