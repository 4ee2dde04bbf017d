// Survivor register file, twelve 128-bit entries in flip-flops with a clock
// gate each. A beat writes its two parents into one entry pair, parent 2b
// through write port 0 into the even entry and parent 2b+1 through port 1
// into the odd one, so each port reaches only its half. Ports A and B read the
// metric and slot 0 of a pair for the slicer, ports C and D its slots 1 to 7
// for the residual update.
module mld_regfile
  import mld_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  // Write ports 0 (even entries) and 1 (odd entries)
  input  logic [PAIRS-1:0]      write_enable,
  input  logic [WORD_W-1:0]     write_data_0,
  input  logic [WORD_W-1:0]     write_data_1,

  // Read ports, one-hot pair selects
  input  logic [PAIRS-1:0]      select_head,
  input  logic [PAIRS-1:0]      select_tail,
  output logic [HEAD_W-1:0]     read_a,
  output logic [HEAD_W-1:0]     read_b,
  output logic [TAIL_W-1:0]     read_c,
  output logic [TAIL_W-1:0]     read_d
);

  logic [WORD_W-1:0] entry [2 * PAIRS];

  // Entries
  for (genvar e = 0; e < 2 * PAIRS; e++) begin : g_entry
    logic entry_clk;
    logic [WORD_W-1:0] word;

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable[e / 2]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= (e % 2 == 0) ? write_data_0 : write_data_1;
    end

    assign entry[e] = word;
  end

  // Head ports A and B
  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int q = 0; q < PAIRS; q++) begin
      read_a = read_a | (entry[2 * q][HEAD_W-1:0] & {HEAD_W{select_head[q]}});
      read_b = read_b | (entry[2 * q + 1][HEAD_W-1:0] & {HEAD_W{select_head[q]}});
    end
  end

  // Tail ports C and D
  always_comb begin
    read_c = '0;
    read_d = '0;
    for (int q = 0; q < PAIRS; q++) begin
      read_c = read_c | (entry[2 * q][HEAD_W +: TAIL_W] & {TAIL_W{select_tail[q]}});
      read_d = read_d | (entry[2 * q + 1][HEAD_W +: TAIL_W] & {TAIL_W{select_tail[q]}});
    end
  end

endmodule
