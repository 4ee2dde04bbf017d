// Slicer for the two parents of a beat. For each state s we count the
// boundaries T[s + 4m + 2] (m = 0..2) that slot 0 lies above, which gives the
// symbol k = s + 4n, and pass its table entry T[k] on, so that the metric
// array no longer needs the table.
module mld_slicer
  import mld_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      enable,
  input  logic [HEAD_W-1:0]                         read_a,
  input  logic [HEAD_W-1:0]                         read_b,
  input  logic [SYMBOLS-1:0][T_W-1:0]               symbol_table,
  output logic [1:0][STATES-1:0][1:0]               symbol_high,
  output logic [1:0][STATES-1:0][T_W-1:0]           reference,
  output logic [1:0][SLOT_W-1:0]                    slot0,
  output logic [1:0][METRIC_W-1:0]                  parent_metric,
  output logic [1:0]                                occupied
);

  logic [1:0][HEAD_W-1:0] head;
  logic [1:0][STATES-1:0][1:0] count;
  logic [1:0][STATES-1:0][T_W-1:0] pick;

  assign head[0] = read_a;
  assign head[1] = read_b;

  // Boundaries above slot 0
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < STATES; s++) begin
        count[p][s] = '0;
        for (int m = 0; m < 3; m++) begin
          if (signed'(T_W'(signed'(head[p][METRIC_W +: SLOT_W]))) > signed'(symbol_table[s + 4 * m + 2])) begin
            count[p][s] = count[p][s] + 2'd1;
          end
        end
      end
    end
  end

  // Table entry of the chosen symbol
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < STATES; s++) begin
        pick[p][s] = symbol_table[s + 4 * count[p][s]];
      end
    end
  end

  // Stage register
  logic stage_clk;

  mld_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int p = 0; p < 2; p++) begin
      symbol_high[p] <= count[p];
      reference[p] <= pick[p];
      slot0[p] <= head[p][METRIC_W +: SLOT_W];
      parent_metric[p] <= head[p][METRIC_W-1:0];
      occupied[p] <= head[p][METRIC_W-1:0] != METRIC_EMPTY;
    end
  end

endmodule
