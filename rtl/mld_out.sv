// Output stream. Tile 7's metrics and tag wait in a delay line that matches
// the path memory read and the traceback, and each beat then carries two
// final paths. An empty path (metric 0xFFFF) goes out with its symbols at 0.
module mld_out
  import mld_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_next,
  input  logic                  scan_en,

  // Tile 7
  input  logic                  east_valid,
  input  logic                  east_first,
  input  logic [TAG_W-1:0]      east_tag,
  input  logic [2*WORD_W-1:0]   east_surv,

  // Traceback
  input  logic [M-1:0][31:0]    path_symbols,
  input  logic                  path_valid,

  // East stream
  output logic                  out_valid,
  output logic [TAG_W-1:0]      out_tag,
  output logic [95:0]           out_data,

  // Status
  output logic                  list_empty
);

  // Last path beat, path memory read, row capture, two traceback stages
  localparam int DELAY = BEATS + 4 + ((M == 12) ? 3 : 0);
  localparam int LINE_W = 1 + TAG_W + 2 * METRIC_W;

  logic [DELAY-1:0]             line_valid_q;
  logic [DELAY-1:0][LINE_W-1:0] line_q;
  logic                         last_valid;
  logic                         last_first;
  logic [TAG_W-1:0]             last_tag;
  logic [2*METRIC_W-1:0]        last_metrics;
  logic [BEAT_W-1:0]            beat_q;
  logic [BEAT_W-1:0]            beat;
  logic [1:0][47:0]             beat_paths;
  logic                         beat_empty;
  logic                         earlier_empty_q;
  logic                         list_empty_q;
  logic                         out_clk;
  logic                         out_valid_q;
  logic [TAG_W-1:0]             out_tag_q;
  logic [95:0]                  out_data_q;

  // Delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= '0;
    end else begin
      line_valid_q <= {line_valid_q[DELAY-2:0], east_valid};
    end
  end

  for (genvar d = 0; d < DELAY; d++) begin : g_line
    logic              line_enable;
    logic              line_clk;
    logic [LINE_W-1:0] stage_q;

    if (d == 0) begin : g_head
      assign line_enable = east_valid;

      always_ff @(posedge line_clk) begin
        stage_q <= {east_first, east_tag, east_surv[WORD_W +: METRIC_W], east_surv[METRIC_W-1:0]};
      end
    end else begin : g_body
      assign line_enable = line_valid_q[d-1];

      always_ff @(posedge line_clk) begin
        stage_q <= line_q[d-1];
      end
    end

    mld_clock_gate u_gate_line (
      .clk        (clk),
      .enable     (line_enable),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    assign line_q[d] = stage_q;
  end

  assign last_valid = line_valid_q[DELAY-1];
  assign {last_first, last_tag, last_metrics} = line_q[DELAY-1];

  // Paths of the beat
  assign beat = last_first ? '0 : beat_q;

  for (genvar i = 0; i < 2; i++) begin : g_path
    logic [METRIC_W-1:0] metric;
    logic [31:0]         symbols;

    assign metric = last_metrics[METRIC_W*i +: METRIC_W];
    assign symbols = path_symbols[2*beat + i];
    assign beat_paths[i] = {metric, metric == METRIC_EMPTY ? 32'd0 : symbols};
  end

  // Empty list
  // Paths leave in state order, so path 0 is only the best of state 0 and
  // every path of the vector is tested, a beat at a time as the beats leave
  // the delay line. The flag holds whether the earlier beats were all empty.
  assign beat_empty = last_metrics == {2{METRIC_EMPTY}};

  always_ff @(posedge clk) begin
    if (last_valid) begin
      earlier_empty_q <= beat_empty && (last_first || earlier_empty_q);
    end
  end

  // The event is registered here, at the east end, because it crosses the die
  // to the threshold set crossing
  always_ff @(posedge clk) begin
    list_empty_q <= last_valid && beat == BEAT_W'(BEATS - 1) && beat_empty && (last_first || earlier_empty_q);
  end

  assign list_empty = list_empty_q;

  // Output registers
  // out_valid takes the next reset state, so it drops in the first cycle of a
  // core reset straight from its register
  always_ff @(posedge clk) begin
    out_valid_q <= rst_n_next && last_valid;
  end

  mld_clock_gate u_gate_out (
    .clk        (clk),
    .enable     (last_valid),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    beat_q <= beat + 1'b1;
    out_tag_q <= last_tag;
    out_data_q <= {beat_paths[1], beat_paths[0]};
  end

  assign out_valid = out_valid_q;
  assign out_tag = out_tag_q;
  assign out_data = out_data_q;

  // The traced paths are ready for the first beat
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (last_valid && last_first) |-> path_valid);

endmodule
