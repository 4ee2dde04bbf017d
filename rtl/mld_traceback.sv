// Traceback of the M final paths. The rows of the traced vector arrive from
// the path memory, and each path follows its parent pointers from level 8 down
// to level 1 over two stages. Levels 8 to 5 come from macros in the east half
// and are used at once, the farthest last in the chain, so their wires overlap
// the first selections. Levels 4 to 1 come from the west half of the spine, so
// they are registered again here and used one cycle later.
module mld_traceback
  import mld_pkg::*;
#(
  localparam int WORDS = (M == 12) ? 2 : 1,
  localparam int PATH_WORD_W = M / 2 / WORDS * EW
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [15:0][WORDS*PATH_WORD_W-1:0] rows,
  input  logic                               rows_valid,
  output logic [M-1:0][31:0]                 path_symbols,
  output logic                               path_valid
);

  localparam int HALF = M / 2;
  localparam int EPW = HALF / WORDS;

  logic [7:0][M*EW-1:0]        level_row;
  logic [3:0][M*EW-1:0]        near_q;
  logic                        near_clk;
  logic                        valid_a_q;
  logic                        stage_a_clk;
  logic [M-1:0][PW-1:0]        pointer;
  logic [M-1:0][15:0]          symbols_a;
  logic [M-1:0][PW-1:0]        pointer_q;
  logic [M-1:0][15:0]          symbols_a_q;
  logic                        valid_b_q;
  logic                        stage_b_clk;
  logic [M-1:0][PW+7:0]        upper_table;
  logic [M-1:0][7:0]           lower_table;
  logic [M-1:0][15:0]          symbols_b;
  logic [M-1:0][31:0]          path_q;

  // Entries by level and survivor
  for (genvar l = 0; l < 8; l++) begin : g_level
    for (genvar e = 0; e < M; e++) begin : g_entry
      localparam int MACRO = 2 * l + e / HALF;
      localparam int W = (e % HALF) / EPW;
      localparam int P = (e % HALF) % EPW;

      assign level_row[l][EW*e +: EW] = rows[MACRO][PATH_WORD_W*W + EW*P +: EW];
    end
  end

  // Far levels, registered near the user
  mld_clock_gate u_gate_near (
    .clk        (clk),
    .enable     (rows_valid),
    .test_enable(scan_en),
    .gated_clk  (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_q <= level_row[3:0];
  end

  // Stage A: levels 8 down to 5
  always_comb begin
    for (int n = 0; n < M; n++) begin
      logic [EW-1:0] entry;
      logic [PW-1:0] parent;

      parent = PW'(n);
      symbols_a[n] = '0;
      for (int l = 7; l >= 4; l--) begin
        entry = level_row[l][EW*parent +: EW];
        symbols_a[n][4*(l-4) +: 4] = entry[3:0];
        parent = entry[EW-1:4];
      end
      pointer[n] = parent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a_q <= 1'b0;
      valid_b_q <= 1'b0;
    end else begin
      valid_a_q <= rows_valid;
      valid_b_q <= valid_a_q;
    end
  end

  mld_clock_gate u_gate_stage_a (
    .clk        (clk),
    .enable     (rows_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    pointer_q <= pointer;
    symbols_a_q <= symbols_a;
  end

  // Stage B: levels 4 down to 1
  // Levels 4 and 3, and levels 2 and 1, are first joined into tables by entry,
  // which do not wait for the pointer. Each path then makes two selections
  // where a plain chain would make four.
  for (genvar e = 0; e < M; e++) begin : g_pair_table
    logic [EW-1:0] entry4;
    logic [EW-1:0] entry3;
    logic [EW-1:0] entry2;
    logic [EW-1:0] entry1;

    assign entry4 = near_q[3][EW*e +: EW];
    assign entry3 = near_q[2][EW*entry4[EW-1:4] +: EW];
    assign upper_table[e] = {entry3[EW-1:4], entry4[3:0], entry3[3:0]};
    assign entry2 = near_q[1][EW*e +: EW];
    assign entry1 = near_q[0][EW*entry2[EW-1:4] +: EW];
    assign lower_table[e] = {entry2[3:0], entry1[3:0]};
  end

  for (genvar n = 0; n < M; n++) begin : g_path
    logic [PW+7:0] upper;

    assign upper = upper_table[pointer_q[n]];
    assign symbols_b[n] = {upper[7:0], lower_table[upper[PW+7:8]]};
  end

  mld_clock_gate u_gate_stage_b (
    .clk        (clk),
    .enable     (valid_a_q),
    .test_enable(scan_en),
    .gated_clk  (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    for (int n = 0; n < M; n++) begin
      path_q[n] <= {symbols_a_q[n], symbols_b[n]};
    end
  end

  assign path_symbols = path_q;
  assign path_valid = valid_b_q;

endmodule
