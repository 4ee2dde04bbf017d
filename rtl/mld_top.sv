// Butterfly-MLD top: R and z buffers and the dispatcher at the west end, the
// eight tiles in a row, the path memory above them, and the traceback and
// output at the east end. The AHB-Lite registers and the crossing of the
// threshold set sit on the north side.
module mld_top
  import mld_pkg::*;
(
  // West streams
  input  logic          r_valid,
  output logic          r_ready,
  input  logic [143:0]  r_data,
  input  logic          z_valid,
  output logic          z_ready,
  input  logic [111:0]  z_data,

  // East stream
  output logic          out_valid,
  output logic [7:0]    out_tag,
  output logic [95:0]   out_data,

  // North: clocks, resets, AHB-Lite and scan
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [7:0]    ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int PATH_WORDS = (M == 12) ? 2 : 1;
  localparam int PATH_WORD_W = M / 2 / PATH_WORDS * EW;

  logic                                rst_n_sync;
  logic                                core_rst_n_q;
  logic                                read_enable;
  logic                                read_next;
  logic [8:0]                          dispatched_next;
  logic [7:0]                          read_address;
  logic [8:0]                          dispatched;
  logic                                z_available;
  logic                                row_available;
  logic [111:0]                        read_z;
  logic [ROW_W-1:0]                    read_row;
  logic [8*32-1:0]                     committed_set;
  logic                                transfer_start;
  logic                                list_empty;
  logic                                list_empty_seen;
  logic                                set_arrived;
  logic [8*32-1:0]                     set_data;
  logic [8*32-1:0]                     cfg_set;
  logic                                mark_returned;
  logic [8:0]                          chain_valid;
  logic [8:0]                          chain_first;
  logic [8:0][LEVEL_W-1:0]             chain_level;
  logic [8:0][TAG_W-1:0]               chain_tag;
  logic [8:0][VSLOT_W-1:0]             chain_slot;
  logic [8:0]                          chain_mark;
  logic [8:0][2*WORD_W-1:0]            chain_surv;
  logic [8:0][ROW_W-1:0]               chain_r;
  logic [7:0]                          path_valid;
  logic [7:0][VSLOT_W-1:0]             path_slot;
  logic [7:0][PATH_BEAT_W-1:0]         path_beat;
  logic [7:0][2*EW-1:0]                path_entry;
  logic [15:0][PATH_WORDS*PATH_WORD_W-1:0] rows;
  logic                                rows_valid;
  logic [M-1:0][31:0]                  path_symbols;
  logic                                path_symbols_valid;

  // Core reset: synchronizer, then one stage that resets the top and the tiles
  mld_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_sync(rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_n_sync;
  end

  // Input buffers
  mld_rbuf u_rbuf (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .rst_n_next     (rst_n_sync),
    .scan_en        (scan_en),
    .r_valid        (r_valid),
    .r_ready        (r_ready),
    .r_data         (r_data),
    .read_enable    (read_enable),
    .read_next      (read_next),
    .read_address   (read_address),
    .dispatched     (dispatched),
    .dispatched_next(dispatched_next),
    .row_available  (row_available),
    .read_row       (read_row)
  );

  mld_zbuf u_zbuf (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .rst_n_next     (rst_n_sync),
    .z_valid        (z_valid),
    .z_ready        (z_ready),
    .z_data         (z_data),
    .read_enable    (read_enable),
    .read_next      (read_next),
    .read_address   (read_address),
    .dispatched     (dispatched),
    .dispatched_next(dispatched_next),
    .z_available    (z_available),
    .read_z         (read_z)
  );

  // Dispatch to tile 0
  assign mark_returned = chain_valid[8] && chain_first[8] && chain_mark[8];

  mld_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .scan_en        (scan_en),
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

  // Tiles, west to east
  mld_tile u_tile0 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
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
    .path_valid   (path_valid[0]),
    .path_slot    (path_slot[0]),
    .path_beat    (path_beat[0]),
    .path_entry   (path_entry[0]),
    .cfg_threshold(cfg_set[15:0]),
    .cfg_margin   (cfg_set[31:16])
  );

  mld_tile u_tile1 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .west_valid   (chain_valid[1]),
    .west_first   (chain_first[1]),
    .west_level   (chain_level[1]),
    .west_tag     (chain_tag[1]),
    .west_slot    (chain_slot[1]),
    .west_mark    (chain_mark[1]),
    .west_surv    (chain_surv[1]),
    .west_r       (chain_r[1]),
    .east_valid   (chain_valid[2]),
    .east_first   (chain_first[2]),
    .east_level   (chain_level[2]),
    .east_tag     (chain_tag[2]),
    .east_slot    (chain_slot[2]),
    .east_mark    (chain_mark[2]),
    .east_surv    (chain_surv[2]),
    .east_r       (chain_r[2]),
    .path_valid   (path_valid[1]),
    .path_slot    (path_slot[1]),
    .path_beat    (path_beat[1]),
    .path_entry   (path_entry[1]),
    .cfg_threshold(cfg_set[47:32]),
    .cfg_margin   (cfg_set[63:48])
  );

  mld_tile u_tile2 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .west_valid   (chain_valid[2]),
    .west_first   (chain_first[2]),
    .west_level   (chain_level[2]),
    .west_tag     (chain_tag[2]),
    .west_slot    (chain_slot[2]),
    .west_mark    (chain_mark[2]),
    .west_surv    (chain_surv[2]),
    .west_r       (chain_r[2]),
    .east_valid   (chain_valid[3]),
    .east_first   (chain_first[3]),
    .east_level   (chain_level[3]),
    .east_tag     (chain_tag[3]),
    .east_slot    (chain_slot[3]),
    .east_mark    (chain_mark[3]),
    .east_surv    (chain_surv[3]),
    .east_r       (chain_r[3]),
    .path_valid   (path_valid[2]),
    .path_slot    (path_slot[2]),
    .path_beat    (path_beat[2]),
    .path_entry   (path_entry[2]),
    .cfg_threshold(cfg_set[79:64]),
    .cfg_margin   (cfg_set[95:80])
  );

  mld_tile u_tile3 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .west_valid   (chain_valid[3]),
    .west_first   (chain_first[3]),
    .west_level   (chain_level[3]),
    .west_tag     (chain_tag[3]),
    .west_slot    (chain_slot[3]),
    .west_mark    (chain_mark[3]),
    .west_surv    (chain_surv[3]),
    .west_r       (chain_r[3]),
    .east_valid   (chain_valid[4]),
    .east_first   (chain_first[4]),
    .east_level   (chain_level[4]),
    .east_tag     (chain_tag[4]),
    .east_slot    (chain_slot[4]),
    .east_mark    (chain_mark[4]),
    .east_surv    (chain_surv[4]),
    .east_r       (chain_r[4]),
    .path_valid   (path_valid[3]),
    .path_slot    (path_slot[3]),
    .path_beat    (path_beat[3]),
    .path_entry   (path_entry[3]),
    .cfg_threshold(cfg_set[111:96]),
    .cfg_margin   (cfg_set[127:112])
  );

  mld_tile u_tile4 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .west_valid   (chain_valid[4]),
    .west_first   (chain_first[4]),
    .west_level   (chain_level[4]),
    .west_tag     (chain_tag[4]),
    .west_slot    (chain_slot[4]),
    .west_mark    (chain_mark[4]),
    .west_surv    (chain_surv[4]),
    .west_r       (chain_r[4]),
    .east_valid   (chain_valid[5]),
    .east_first   (chain_first[5]),
    .east_level   (chain_level[5]),
    .east_tag     (chain_tag[5]),
    .east_slot    (chain_slot[5]),
    .east_mark    (chain_mark[5]),
    .east_surv    (chain_surv[5]),
    .east_r       (chain_r[5]),
    .path_valid   (path_valid[4]),
    .path_slot    (path_slot[4]),
    .path_beat    (path_beat[4]),
    .path_entry   (path_entry[4]),
    .cfg_threshold(cfg_set[143:128]),
    .cfg_margin   (cfg_set[159:144])
  );

  mld_tile u_tile5 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .west_valid   (chain_valid[5]),
    .west_first   (chain_first[5]),
    .west_level   (chain_level[5]),
    .west_tag     (chain_tag[5]),
    .west_slot    (chain_slot[5]),
    .west_mark    (chain_mark[5]),
    .west_surv    (chain_surv[5]),
    .west_r       (chain_r[5]),
    .east_valid   (chain_valid[6]),
    .east_first   (chain_first[6]),
    .east_level   (chain_level[6]),
    .east_tag     (chain_tag[6]),
    .east_slot    (chain_slot[6]),
    .east_mark    (chain_mark[6]),
    .east_surv    (chain_surv[6]),
    .east_r       (chain_r[6]),
    .path_valid   (path_valid[5]),
    .path_slot    (path_slot[5]),
    .path_beat    (path_beat[5]),
    .path_entry   (path_entry[5]),
    .cfg_threshold(cfg_set[175:160]),
    .cfg_margin   (cfg_set[191:176])
  );

  mld_tile u_tile6 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .west_valid   (chain_valid[6]),
    .west_first   (chain_first[6]),
    .west_level   (chain_level[6]),
    .west_tag     (chain_tag[6]),
    .west_slot    (chain_slot[6]),
    .west_mark    (chain_mark[6]),
    .west_surv    (chain_surv[6]),
    .west_r       (chain_r[6]),
    .east_valid   (chain_valid[7]),
    .east_first   (chain_first[7]),
    .east_level   (chain_level[7]),
    .east_tag     (chain_tag[7]),
    .east_slot    (chain_slot[7]),
    .east_mark    (chain_mark[7]),
    .east_surv    (chain_surv[7]),
    .east_r       (chain_r[7]),
    .path_valid   (path_valid[6]),
    .path_slot    (path_slot[6]),
    .path_beat    (path_beat[6]),
    .path_entry   (path_entry[6]),
    .cfg_threshold(cfg_set[207:192]),
    .cfg_margin   (cfg_set[223:208])
  );

  mld_tile u_tile7 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .west_valid   (chain_valid[7]),
    .west_first   (chain_first[7]),
    .west_level   (chain_level[7]),
    .west_tag     (chain_tag[7]),
    .west_slot    (chain_slot[7]),
    .west_mark    (chain_mark[7]),
    .west_surv    (chain_surv[7]),
    .west_r       (chain_r[7]),
    .east_valid   (chain_valid[8]),
    .east_first   (chain_first[8]),
    .east_level   (chain_level[8]),
    .east_tag     (chain_tag[8]),
    .east_slot    (chain_slot[8]),
    .east_mark    (chain_mark[8]),
    .east_surv    (chain_surv[8]),
    .east_r       (chain_r[8]),
    .path_valid   (path_valid[7]),
    .path_slot    (path_slot[7]),
    .path_beat    (path_beat[7]),
    .path_entry   (path_entry[7]),
    .cfg_threshold(cfg_set[239:224]),
    .cfg_margin   (cfg_set[255:240])
  );

  // The top's own chains are stitched after placement
  assign scan_out[35:32] = '0;

  // Path memory, traceback and output
  mld_pathmem u_pathmem (
    .clk       (clk),
    .rst_n     (core_rst_n_q),
    .scan_en   (scan_en),
    .path_valid(path_valid),
    .path_slot (path_slot),
    .path_beat (path_beat),
    .path_entry(path_entry),
    .rows      (rows),
    .rows_valid(rows_valid)
  );

  mld_traceback u_traceback (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .scan_en     (scan_en),
    .rows        (rows),
    .rows_valid  (rows_valid),
    .path_symbols(path_symbols),
    .path_valid  (path_symbols_valid)
  );

  mld_out u_out (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .rst_n_next  (rst_n_sync),
    .scan_en     (scan_en),
    .east_valid  (chain_valid[8]),
    .east_first  (chain_first[8]),
    .east_tag    (chain_tag[8]),
    .east_surv   (chain_surv[8]),
    .path_symbols(path_symbols),
    .path_valid  (path_symbols_valid),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .out_data    (out_data),
    .list_empty  (list_empty)
  );

  // AHB-Lite registers and the crossing of the threshold set and the list-empty flag
  mld_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .transfer_start(transfer_start),
    .list_empty_seen(list_empty_seen),
    .committed_set (committed_set)
  );

  mld_cfg_cdc u_cfg_cdc (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hclk_scan_en  (scan_en),
    .committed_set (committed_set),
    .transfer_start(transfer_start),
    .clk           (clk),
    .rst_n         (core_rst_n_q),
    .scan_en       (scan_en),
    .set_arrived   (set_arrived),
    .set_data      (set_data),
    .list_empty    (list_empty),
    .list_empty_seen(list_empty_seen)
  );

endmodule
