// Residual update for the eight children of a beat: child slot j of parent p
// in state s is sat14(in[j+1] - R[i-1-j][i] * (2k - 15)). Column entries and
// parent slots beyond the column's length are masked to zero, which leaves
// those child slots zero.
module mld_residual
  import mld_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  scan_en,
  input  logic                                                  enable,
  input  logic [TAIL_W-1:0]                                     read_c,
  input  logic [TAIL_W-1:0]                                     read_d,
  input  logic [CHILD_SLOTS-1:0][R_W-1:0]                       column,
  input  logic [CHILD_SLOTS-1:0]                                column_mask,
  input  logic [1:0][STATES-1:0][1:0]                           symbol_high,
  output logic [1:0][STATES-1:0][CHILD_SLOTS-1:0][SLOT_W-1:0]   child_slots
);

  localparam int PRODUCT_W = R_W + 5;
  localparam int DIFFERENCE_W = PRODUCT_W + 1;

  logic [1:0][TAIL_W-1:0] tail;
  logic [1:0][CHILD_SLOTS-1:0][SLOT_W-1:0] parent_slot;
  logic [1:0][STATES-1:0][4:0] value;
  logic [1:0][STATES-1:0][CHILD_SLOTS-1:0][PRODUCT_W-1:0] product;
  logic [1:0][STATES-1:0][CHILD_SLOTS-1:0][DIFFERENCE_W-1:0] difference;
  logic [1:0][STATES-1:0][CHILD_SLOTS-1:0][SLOT_W-1:0] slot_next;

  assign tail[0] = read_c;
  assign tail[1] = read_d;

  // Masked parent slots 1 to 7
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < CHILD_SLOTS; j++) begin
        parent_slot[p][j] = tail[p][SLOT_W * j +: SLOT_W] & {SLOT_W{column_mask[j]}};
      end
    end
  end

  // Symbol value 2k - 15 of k = {high, s}, five bits signed
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < STATES; s++) begin
        value[p][s] = {~symbol_high[p][s][1], symbol_high[p][s][0], 2'(s), 1'b1};
      end
    end
  end

  // Update and saturate
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < STATES; s++) begin
        for (int j = 0; j < CHILD_SLOTS; j++) begin
          product[p][s][j] = PRODUCT_W'(signed'(column[j]) * signed'(value[p][s]));
          difference[p][s][j] = DIFFERENCE_W'(signed'(parent_slot[p][j])) - DIFFERENCE_W'(signed'(product[p][s][j]));
          if (difference[p][s][j][DIFFERENCE_W-1:SLOT_W-1] == '0 || difference[p][s][j][DIFFERENCE_W-1:SLOT_W-1] == '1) begin
            slot_next[p][s][j] = difference[p][s][j][SLOT_W-1:0];
          end else begin
            slot_next[p][s][j] = {difference[p][s][j][DIFFERENCE_W-1], {(SLOT_W - 1){~difference[p][s][j][DIFFERENCE_W-1]}}};
          end
        end
      end
    end
  end

  // Child slot registers
  logic stage_clk;

  mld_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    child_slots <= slot_next;
  end

endmodule
