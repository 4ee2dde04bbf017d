// Compare-select sorter of one state. The order stage applies the threshold to
// the state's two new children, orders them with ties to the lower parent, and
// forms the pair's margin bound. The merge then places every element of the
// held list and the ordered pair by candidate-against-held compares in one
// cycle, and held entries win ties because they come from lower parents. At a
// vector's first pair the held list counts as empty.
module mld_sorter
  import mld_pkg::*;
#(
  parameter logic [1:0] STATE = 2'd0
) (
  input  logic                                              clk,
  input  logic                                              scan_en,

  // Order stage
  input  logic                                              order_enable,
  input  logic [BEAT_W-1:0]                                 order_beat,
  input  logic [1:0][METRIC_W-1:0]                          child_metric,
  input  logic [1:0]                                        child_occupied,
  input  logic [1:0][1:0]                                   child_symbol_high,
  input  logic [METRIC_W-1:0]                               threshold,
  input  logic [METRIC_W-1:0]                               margin,
  output logic [METRIC_W-1:0]                               pair_limit,

  // Merge
  input  logic                                              merge_enable,
  input  logic                                              merge_first,
  input  logic [1:0][CHILD_SLOTS-1:0][SLOT_W-1:0]           child_slots,
  output logic [KEEP-1:0][METRIC_W-1:0]                     list_metric,
  output logic [KEEP-1:0][PW-1:0]                           list_parent,
  output logic [KEEP-1:0][SYMBOL_W-1:0]                     list_symbol,
  output logic [KEEP-1:0][CHILD_SLOTS-1:0][SLOT_W-1:0]      list_slots
);

  localparam int ENTRY_W = METRIC_W + PW + SYMBOL_W + TAIL_W;
  localparam int COUNT_W = $clog2(KEEP + 3);

  // Threshold, order and margin bound
  logic [1:0] pass;
  logic [1:0][METRIC_W:0] bound_sum;
  logic [1:0][METRIC_W-1:0] bound;
  logic second_first;
  logic [METRIC_W-1:0] limit_next;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pass[c] = child_occupied[c] & (child_metric[c] < threshold);
      bound_sum[c] = {1'b0, child_metric[c]} + {1'b0, margin};
      bound[c] = bound_sum[c][METRIC_W] ? METRIC_EMPTY : bound_sum[c][METRIC_W-1:0];
    end
    second_first = pass[1] & (~pass[0] | (child_metric[1] < child_metric[0]));
    if (second_first) begin
      limit_next = bound[1];
    end else if (pass[0]) begin
      limit_next = bound[0];
    end else begin
      limit_next = METRIC_EMPTY;
    end
  end

  logic order_clk;
  logic [1:0][METRIC_W-1:0] candidate_metric;
  logic [1:0][1:0] candidate_symbol_high;
  logic [BEAT_W-1:0] candidate_beat;
  logic candidate_swap;

  mld_clock_gate u_order_gate (
    .clk        (clk),
    .enable     (order_enable),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int c = 0; c < 2; c++) begin
      candidate_metric[c] <= pass[c] ? child_metric[c] : METRIC_EMPTY;
    end
    candidate_symbol_high <= child_symbol_high;
    candidate_beat <= order_beat;
    candidate_swap <= second_first;
    pair_limit <= limit_next;
  end

  // Elements of the merge
  logic [KEEP-1:0][ENTRY_W-1:0] held;
  logic [1:0][ENTRY_W-1:0] candidate;
  logic [KEEP-1:0][METRIC_W-1:0] held_metric;

  always_comb begin
    for (int j = 0; j < KEEP; j++) begin
      held_metric[j] = merge_first ? METRIC_EMPTY : list_metric[j];
      held[j] = {list_slots[j], list_symbol[j], list_parent[j], held_metric[j]};
    end
    for (int c = 0; c < 2; c++) begin
      candidate[c] = {child_slots[c], candidate_symbol_high[c], STATE, candidate_beat, 1'(c), candidate_metric[c]};
    end
  end

  // Positions
  logic [1:0][KEEP-1:0] below;
  logic [KEEP-1:0][COUNT_W-1:0] held_position;
  logic [1:0][COUNT_W-1:0] candidate_position;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < KEEP; j++) begin
        below[c][j] = candidate_metric[c] < held_metric[j];
      end
    end
    for (int j = 0; j < KEEP; j++) begin
      held_position[j] = COUNT_W'(j) + COUNT_W'(below[0][j]) + COUNT_W'(below[1][j]);
    end
    candidate_position[0] = COUNT_W'(candidate_swap);
    candidate_position[1] = COUNT_W'(!candidate_swap);
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < KEEP; j++) begin
        candidate_position[c] = candidate_position[c] + COUNT_W'(!below[c][j]);
      end
    end
  end

  // Select
  logic [KEEP-1:0][ENTRY_W-1:0] merged;

  always_comb begin
    for (int r = 0; r < KEEP; r++) begin
      merged[r] = '0;
      for (int j = 0; j <= r; j++) begin
        merged[r] = merged[r] | (held[j] & {ENTRY_W{held_position[j] == COUNT_W'(r)}});
      end
      for (int c = 0; c < 2; c++) begin
        merged[r] = merged[r] | (candidate[c] & {ENTRY_W{candidate_position[c] == COUNT_W'(r)}});
      end
    end
  end

  // Held list
  logic list_clk;

  mld_clock_gate u_list_gate (
    .clk        (clk),
    .enable     (merge_enable),
    .test_enable(scan_en),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int r = 0; r < KEEP; r++) begin
      list_metric[r] <= merged[r][METRIC_W-1:0];
      list_parent[r] <= merged[r][METRIC_W +: PW];
      list_symbol[r] <= merged[r][METRIC_W + PW +: SYMBOL_W];
      list_slots[r] <= merged[r][METRIC_W + PW + SYMBOL_W +: TAIL_W];
    end
  end

endmodule
