// Sizes, widths and constants shared by the tile and the top
package mld_pkg;

  // Sizing
  localparam int M = 4;
  localparam int BEATS = M / 2;
  localparam int KEEP = M / 4;
  localparam int STATES = 4;
  localparam int PW = $clog2(M);
  localparam int EW = PW + 4;
  localparam int TILE_LATENCY = BEATS + 8;
  localparam int RCTX_SLOTS = (TILE_LATENCY + BEATS - 1 + BEATS - 1) / BEATS;
  localparam int BEAT_W = $clog2(BEATS) > 0 ? $clog2(BEATS) : 1;

  // Register file entry pairs. A pair is written with a beat and read again
  // for the residual update six cycles later, so six pairs cover back-to-back
  // vectors.
  localparam int PAIRS = 6;

  // R row slots. A row moves to east_r once its vector's last pair has merged,
  // BEATS + 7 cycles after the first beat, so this many slots rotate. At M = 8
  // that is RCTX_SLOTS less the east_r register.
  localparam int ROW_SLOTS = (2 * BEATS + 6) / BEATS;

  // Column hops. The level's column, picked at the first beat, must reach the
  // residual stage five cycles later, and each register on the way holds it
  // for only BEATS cycles before the next vector's column arrives.
  localparam int COLUMN_HOPS = (BEATS + 4) / BEATS;
  localparam int COLUMN_STAGE = 5;

  // Widths
  localparam int DIMS = 8;
  localparam int METRIC_W = 16;
  localparam int SLOT_W = 14;
  localparam int R_W = 12;
  localparam int SYMBOL_W = 4;
  localparam int WORD_W = METRIC_W + DIMS * SLOT_W;
  localparam int CHILD_SLOTS = DIMS - 1;
  localparam int HEAD_W = METRIC_W + SLOT_W;
  localparam int TAIL_W = CHILD_SLOTS * SLOT_W;
  localparam int SYMBOLS = 16;
  localparam int R_ENTRIES = DIMS * (DIMS + 1) / 2;
  localparam int ROW_W = R_ENTRIES * R_W;
  localparam int T_W = 16;
  localparam int LEVEL_W = 3;
  localparam int TAG_W = 8;
  localparam int VSLOT_W = 6;
  localparam int PATH_BEAT_W = 3;

  // First R row entry of column i (its diagonal)
  localparam int START [DIMS] = '{35, 33, 30, 26, 21, 15, 8, 0};

  // Empty survivor
  localparam logic [METRIC_W-1:0] METRIC_EMPTY = '1;
  localparam logic [WORD_W-1:0] EMPTY_WORD = {{(DIMS * SLOT_W){1'b0}}, METRIC_EMPTY};

endpackage
