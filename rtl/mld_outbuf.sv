// Output buffer of the tile. Beside the merge it keeps the running margin
// limit, the smallest min(0xFFFF, metric + margin) over the children that
// passed the threshold, which equals the limit of the level's best survivor.
// Once a vector's last pair has merged, we take the held lists over in one
// cycle, decide the margin drop, and send the survivors two per beat.
module mld_outbuf
  import mld_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      scan_en,

  // Running limit
  input  logic                                                      merge_enable,
  input  logic                                                      merge_first,
  input  logic [STATES-1:0][METRIC_W-1:0]                           pair_limit,

  // Held lists in survivor order
  input  logic [STATES-1:0][KEEP-1:0][METRIC_W-1:0]                 list_metric,
  input  logic [STATES-1:0][KEEP-1:0][PW-1:0]                       list_parent,
  input  logic [STATES-1:0][KEEP-1:0][SYMBOL_W-1:0]                 list_symbol,
  input  logic [STATES-1:0][KEEP-1:0][CHILD_SLOTS-1:0][SLOT_W-1:0]  list_slots,

  // Output beats
  input  logic                                                      out_load,
  input  logic                                                      out_step,
  input  logic [BEAT_W-1:0]                                         out_beat,
  output logic [2*WORD_W-1:0]                                       east_surv,
  output logic [2*EW-1:0]                                           path_entry
);

  localparam int LIMITS = STATES + 1;
  localparam int DATA_W = METRIC_W + EW + TAIL_W;

  // Running limit
  logic [METRIC_W-1:0] limit;
  logic [LIMITS-1:0][METRIC_W-1:0] bound;
  logic [LIMITS-1:0] smallest;
  logic [METRIC_W-1:0] limit_next;

  always_comb begin
    bound[0] = merge_first ? METRIC_EMPTY : limit;
    for (int s = 0; s < STATES; s++) begin
      bound[s + 1] = pair_limit[s];
    end
  end

  // All pairs are compared at once, and equal bounds go to the lowest index.
  always_comb begin
    for (int a = 0; a < LIMITS; a++) begin
      smallest[a] = 1'b1;
      for (int b = 0; b < LIMITS; b++) begin
        if (b < a) begin
          smallest[a] = smallest[a] & (bound[a] < bound[b]);
        end else if (b > a) begin
          smallest[a] = smallest[a] & (bound[a] <= bound[b]);
        end
      end
    end
    limit_next = '0;
    for (int a = 0; a < LIMITS; a++) begin
      limit_next = limit_next | (bound[a] & {METRIC_W{smallest[a]}});
    end
  end

  logic limit_clk;

  mld_clock_gate u_limit_gate (
    .clk        (clk),
    .enable     (merge_enable),
    .test_enable(scan_en),
    .gated_clk  (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit <= limit_next;
  end

  // Survivors with the margin drop
  logic [M-1:0][DATA_W-1:0] survivor;
  logic [M-1:0] survivor_keep;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int r = 0; r < KEEP; r++) begin
        survivor[s * KEEP + r] = {list_slots[s][r], list_parent[s][r], list_symbol[s][r], list_metric[s][r]};
        survivor_keep[s * KEEP + r] = (list_metric[s][r] != METRIC_EMPTY) & (list_metric[s][r] <= limit);
      end
    end
  end

  // Buffer for the later beats
  logic buffer_clk;
  logic [M-1:2][DATA_W-1:0] buffer;
  logic [M-1:2] buffer_keep;

  mld_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= survivor[M-1:2];
    buffer_keep <= survivor_keep[M-1:2];
  end

  // Beat select
  logic [1:0][DATA_W-1:0] beat_data;
  logic [1:0] beat_keep;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      beat_data[h] = survivor[h] & {DATA_W{out_load}};
      beat_keep[h] = survivor_keep[h] & out_load;
      for (int b = 1; b < BEATS; b++) begin
        beat_data[h] = beat_data[h] | (buffer[2 * b + h] & {DATA_W{~out_load && out_beat == BEAT_W'(b)}});
        beat_keep[h] = beat_keep[h] | (buffer_keep[2 * b + h] & ~out_load & (out_beat == BEAT_W'(b)));
      end
    end
  end

  // East and path registers
  logic [1:0][WORD_W-1:0] word_next;
  logic [1:0][EW-1:0] entry_next;
  logic east_clk;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (beat_keep[h]) begin
        word_next[h] = {SLOT_W'(0), beat_data[h][METRIC_W + EW +: TAIL_W], beat_data[h][METRIC_W-1:0]};
        entry_next[h] = beat_data[h][METRIC_W +: EW];
      end else begin
        word_next[h] = EMPTY_WORD;
        entry_next[h] = '0;
      end
    end
  end

  mld_clock_gate u_east_gate (
    .clk        (clk),
    .enable     (out_step),
    .test_enable(scan_en),
    .gated_clk  (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_surv <= word_next;
    path_entry <= entry_next;
  end

endmodule
