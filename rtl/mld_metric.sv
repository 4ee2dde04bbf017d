// Metric array for the eight children of a beat, in three stages: the error
// e = slot0 - T[k] as a magnitude, the parts of its square, and the
// saturating sum of the parts (six LSBs dropped) with the parent metric. An
// error of 2048 or more saturates the metric whatever the parent's, so the
// square only takes 11 bits.
module mld_metric
  import mld_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      error_enable,
  input  logic                                      square_enable,
  input  logic                                      sum_enable,

  // From the slicer
  input  logic [1:0][STATES-1:0][1:0]               symbol_high,
  input  logic [1:0][STATES-1:0][T_W-1:0]           reference,
  input  logic [1:0][SLOT_W-1:0]                    slot0,
  input  logic [1:0][METRIC_W-1:0]                  parent_metric,
  input  logic [1:0]                                occupied,

  // Children
  output logic [1:0][STATES-1:0][METRIC_W-1:0]      child_metric,
  output logic [1:0][STATES-1:0][1:0]               child_symbol_high,
  output logic [1:0]                                child_occupied
);

  localparam int ERROR_W = T_W + 1;
  localparam int MAGNITUDE_W = 11;

  // Error magnitude
  logic [1:0][STATES-1:0][ERROR_W-1:0] error_up;
  logic [1:0][STATES-1:0][ERROR_W-1:0] error_down;
  logic [1:0][STATES-1:0][ERROR_W-1:0] magnitude_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < STATES; s++) begin
        error_up[p][s] = ERROR_W'(signed'(slot0[p])) - ERROR_W'(signed'(reference[p][s]));
        error_down[p][s] = ERROR_W'(signed'(reference[p][s])) - ERROR_W'(signed'(slot0[p]));
        magnitude_next[p][s] = error_up[p][s][ERROR_W-1] ? error_down[p][s] : error_up[p][s];
      end
    end
  end

  logic error_clk;
  logic [1:0][STATES-1:0][MAGNITUDE_W-1:0] magnitude;
  logic [1:0][STATES-1:0] error_over;
  logic [1:0][STATES-1:0][1:0] error_symbol_high;
  logic [1:0][METRIC_W-1:0] error_parent_metric;
  logic [1:0] error_occupied;

  mld_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (error_enable),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < STATES; s++) begin
        magnitude[p][s] <= magnitude_next[p][s][MAGNITUDE_W-1:0];
        error_over[p][s] <= |magnitude_next[p][s][ERROR_W-1:MAGNITUDE_W];
      end
    end
    error_symbol_high <= symbol_high;
    error_parent_metric <= parent_metric;
    error_occupied <= occupied;
  end

  // Square in three parts
  // With e = 64h + l the dropped-LSB square is 64 h^2 + 2 h l + (l^2 >> 6).
  // The parts are added with the parent metric in the next stage, so that
  // the square's carry network merges with the metric sum.
  localparam int HIGH_W = MAGNITUDE_W - 6;

  logic [1:0][STATES-1:0][2*HIGH_W-1:0] square_high;
  logic [1:0][STATES-1:0][HIGH_W+6-1:0] square_cross;
  logic [1:0][STATES-1:0][5:0] square_low;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < STATES; s++) begin
        square_high[p][s] = magnitude[p][s][MAGNITUDE_W-1:6] * magnitude[p][s][MAGNITUDE_W-1:6];
        square_cross[p][s] = magnitude[p][s][MAGNITUDE_W-1:6] * magnitude[p][s][5:0];
        square_low[p][s] = 6'((12'(magnitude[p][s][5:0]) * 12'(magnitude[p][s][5:0])) >> 6);
      end
    end
  end

  logic square_clk;
  logic [1:0][STATES-1:0][2*HIGH_W-1:0] part_high;
  logic [1:0][STATES-1:0][HIGH_W+6-1:0] part_cross;
  logic [1:0][STATES-1:0][5:0] part_low;
  logic [1:0][STATES-1:0] distance_over;
  logic [1:0][STATES-1:0][1:0] square_symbol_high;
  logic [1:0][METRIC_W-1:0] square_parent_metric;
  logic [1:0] square_occupied;

  mld_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (square_enable),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge square_clk) begin
    part_high <= square_high;
    part_cross <= square_cross;
    part_low <= square_low;
    distance_over <= error_over;
    square_symbol_high <= error_symbol_high;
    square_parent_metric <= error_parent_metric;
    square_occupied <= error_occupied;
  end

  // Saturating sum
  logic [1:0][STATES-1:0][METRIC_W:0] sum;
  logic [1:0][STATES-1:0][METRIC_W-1:0] sum_saturated;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < STATES; s++) begin
        sum[p][s] = (METRIC_W + 1)'(square_parent_metric[p]) + ((METRIC_W + 1)'(part_high[p][s]) << 6) + ((METRIC_W + 1)'(part_cross[p][s]) << 1) + (METRIC_W + 1)'(part_low[p][s]);
        sum_saturated[p][s] = (sum[p][s][METRIC_W] | distance_over[p][s]) ? METRIC_EMPTY : sum[p][s][METRIC_W-1:0];
      end
    end
  end

  logic sum_clk;

  mld_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_enable),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    child_metric <= sum_saturated;
    child_symbol_high <= square_symbol_high;
    child_occupied <= square_occupied;
  end

endmodule
