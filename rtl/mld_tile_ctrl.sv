// Control of the tile. It counts the beats of each vector, hands out entry
// pairs and row slots in turn, and walks a valid and beat pipeline along the
// datapath stages, which also gives every stage its clock gate enable. A
// vector leaves in the cycle after its last pair has merged, and the threshold
// and margin are loaded from cfg_ when a marked vector's first pair reaches
// the order stage.
module mld_tile_ctrl
  import mld_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Input beats
  input  logic                      west_valid,
  input  logic                      west_first,
  input  logic                      west_mark,
  output logic [PAIRS-1:0]          write_enable,
  output logic                      capture,
  output logic [ROW_SLOTS-1:0]      capture_slot,

  // Datapath stages
  output logic                      table_load,
  output logic [PAIRS-1:0]          select_head,
  output logic                      slice_enable,
  output logic                      error_enable,
  output logic                      square_enable,
  output logic                      sum_enable,
  output logic [COLUMN_HOPS-1:0]    column_load,
  output logic [PAIRS-1:0]          select_tail,
  output logic                      order_enable,
  output logic [BEAT_W-1:0]         order_beat,
  output logic                      merge_enable,
  output logic                      merge_first,

  // Threshold set
  input  logic [METRIC_W-1:0]       cfg_threshold,
  input  logic [METRIC_W-1:0]       cfg_margin,
  output logic [METRIC_W-1:0]       threshold,
  output logic [METRIC_W-1:0]       margin,

  // Output beats
  output logic                      out_load,
  output logic [ROW_SLOTS-1:0]      out_slot,
  output logic                      out_step,
  output logic [BEAT_W-1:0]         out_beat,
  output logic                      east_valid,
  output logic                      east_first,
  output logic                      path_valid,
  output logic [PATH_BEAT_W-1:0]    path_beat
);

  // Stage n holds the beat whose data the datapath registered n cycles after
  // the beat was on west_ (stage 0 is the register file write).
  localparam int STAGES = 8;
  localparam int ORDER_STAGE = 5;
  localparam int MERGE_STAGE = 6;
  localparam int DONE_STAGE = 7;
  localparam int SET_STAGE = 4;

  // Reset stage
  logic reset_hold;
  logic reset;

  always_ff @(posedge clk) begin
    reset_hold <= rst_n;
  end

  assign reset = ~reset_hold;

  // Beat counter
  logic [BEAT_W-1:0] in_beat;
  logic [BEAT_W-1:0] beat_next;

  assign beat_next = west_first ? '0 : in_beat + BEAT_W'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_beat <= '0;
    end else if (west_valid) begin
      in_beat <= beat_next;
    end
  end

  // Entry pairs and row slots
  logic [PAIRS-1:0] write_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pair <= PAIRS'(1);
      capture_slot <= ROW_SLOTS'(1);
    end else begin
      if (west_valid) begin
        write_pair <= {write_pair[PAIRS-2:0], write_pair[PAIRS-1]};
      end
      if (west_valid & west_first) begin
        capture_slot <= {capture_slot[ROW_SLOTS-2:0], capture_slot[ROW_SLOTS-1]};
      end
    end
  end

  // The entry and row slot gates open on west_valid itself, because the
  // register file and the row slots are the input registers of their data.
  assign write_enable = write_pair & {PAIRS{west_valid}};
  assign capture = west_valid & west_first;

  // Stage pipeline
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][BEAT_W-1:0] stage_beat;
  logic [SET_STAGE:0] stage_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], west_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_beat <= {stage_beat[STAGES-2:0], beat_next};
    stage_mark <= {stage_mark[SET_STAGE-1:0], west_mark};
  end

  // Read pointers follow the write pointer in the same order.
  logic [PAIRS-1:0] head_pair;
  logic [PAIRS-1:0] tail_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pair <= PAIRS'(1);
      tail_pair <= PAIRS'(1);
    end else begin
      if (stage_valid[1]) begin
        head_pair <= {head_pair[PAIRS-2:0], head_pair[PAIRS-1]};
      end
      if (stage_valid[ORDER_STAGE]) begin
        tail_pair <= {tail_pair[PAIRS-2:0], tail_pair[PAIRS-1]};
      end
    end
  end

  // Stage enables
  assign table_load = stage_valid[0] & (stage_beat[0] == '0);
  assign select_head = head_pair;
  assign slice_enable = stage_valid[1];
  assign error_enable = stage_valid[2];
  assign square_enable = stage_valid[3];
  assign sum_enable = stage_valid[4];

  assign select_tail = tail_pair;
  assign order_enable = stage_valid[ORDER_STAGE];
  assign order_beat = stage_beat[ORDER_STAGE];
  assign merge_enable = stage_valid[MERGE_STAGE];
  assign merge_first = stage_beat[MERGE_STAGE] == '0;

  // Column hops, the last one into the residual stage's register
  for (genvar h = 0; h < COLUMN_HOPS; h++) begin : g_column_load
    localparam int HOP_STAGE = COLUMN_STAGE - 1 - (COLUMN_HOPS - 1 - h) * BEATS;

    assign column_load[h] = stage_valid[HOP_STAGE] & (stage_beat[HOP_STAGE] == '0);
  end

  // Threshold set
  logic set_load;

  assign set_load = stage_valid[SET_STAGE] & (stage_beat[SET_STAGE] == '0) & stage_mark[SET_STAGE];

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= METRIC_EMPTY;
      margin <= METRIC_EMPTY;
    end else if (set_load) begin
      threshold <= cfg_threshold;
      margin <= cfg_margin;
    end
  end

  // Output schedule
  logic out_more;

  assign out_load = stage_valid[DONE_STAGE] & (stage_beat[DONE_STAGE] == BEAT_W'(BEATS - 1));
  assign out_more = east_valid & (path_beat != PATH_BEAT_W'(BEATS - 1));
  assign out_step = out_load | out_more;
  assign out_beat = out_load ? '0 : BEAT_W'(path_beat) + BEAT_W'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_slot <= ROW_SLOTS'(1);
    end else if (out_load) begin
      out_slot <= {out_slot[ROW_SLOTS-2:0], out_slot[ROW_SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= out_step;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      east_first <= 1'b0;
      path_beat <= '0;
    end else if (out_step) begin
      east_first <= out_load;
      path_beat <= PATH_BEAT_W'(out_beat);
    end
  end

  assign path_valid = east_valid;

endmodule
