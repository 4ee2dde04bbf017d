// Vector dispatcher. Vector N starts once z N and R row N are in, a threshold
// set has arrived since reset and BEATS cycles have passed since the last start.
// Both buffers are read in the cycle after the start, and tile 0 gets the root
// and empty parents over BEATS beats with the row held constant. The first start
// while a set is pending and no marked vector is in flight carries the mark, and
// the pending set then drives the tiles' cfg_ pins until the next mark.
module mld_dispatch
  import mld_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Buffers
  input  logic                  z_available,
  input  logic                  row_available,
  output logic                  read_enable,
  output logic                  read_next,
  output logic [7:0]            read_address,
  output logic [8:0]            dispatched,
  output logic [8:0]            dispatched_next,
  input  logic [111:0]          read_z,
  input  logic [ROW_W-1:0]      read_row,

  // Threshold sets
  input  logic                  set_arrived,
  input  logic [8*32-1:0]       set_data,
  input  logic                  mark_returned,
  output logic [8*32-1:0]       cfg_set,

  // Tile 0
  output logic                  west_valid,
  output logic                  west_first,
  output logic [TAG_W-1:0]      west_tag,
  output logic [VSLOT_W-1:0]    west_slot,
  output logic                  west_mark,
  output logic [2*WORD_W-1:0]   west_surv,
  output logic [ROW_W-1:0]      west_r
);

  logic                  armed_q;
  logic                  pending_q;
  logic                  in_flight_q;
  logic                  returned_q;
  logic [BEAT_W-1:0]     spacing_q;
  logic [8:0]            dispatched_q;
  logic [8:0]            dispatched_d;
  logic                  start;
  logic                  start_mark;
  logic                  read_q;
  logic [7:0]            read_address_q;
  logic                  read_mark_q;
  logic                  load_q;
  logic                  cfg_load_q;
  logic                  vector_clk;
  logic                  cfg_clk;
  logic [111:0]          z_q;
  logic [ROW_W-1:0]      row_q;
  logic [TAG_W-1:0]      tag_q;
  logic                  mark_q;
  logic                  valid_q;
  logic [BEAT_W-1:0]     beat_q;
  logic [8*32-1:0]       cfg_q;
  logic [WORD_W-1:0]     root;

  // Start
  assign start = armed_q && z_available && row_available && spacing_q == '0;
  assign start_mark = start && pending_q && !in_flight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_q <= '0;
    end else if (start) begin
      spacing_q <= BEAT_W'(BEATS - 1);
    end else if (spacing_q != '0) begin
      spacing_q <= spacing_q - 1'b1;
    end
  end

  // The buffers form their ready outputs from the next count
  assign dispatched_d = !rst_n ? 9'd0 : dispatched_q + {8'd0, start};

  always_ff @(posedge clk) begin
    dispatched_q <= dispatched_d;
  end

  // Set arrival and mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      pending_q <= 1'b0;
      in_flight_q <= 1'b0;
      returned_q <= 1'b0;
      cfg_load_q <= 1'b0;
    end else begin
      armed_q <= armed_q || set_arrived;
      pending_q <= set_arrived || (pending_q && !start_mark);
      in_flight_q <= start_mark || (in_flight_q && !returned_q);
      returned_q <= mark_returned;
      cfg_load_q <= start_mark;
    end
  end

  // The driven set is loaded a cycle after the marked start, because its
  // registers sit beside their tiles along the whole spine. The marked vector
  // reaches tile 0 two cycles later.
  mld_clock_gate u_gate_cfg (
    .clk        (clk),
    .enable     (cfg_load_q),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_q <= set_data;
  end

  assign cfg_set = cfg_q;

  // Buffer read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      read_q <= start;
      load_q <= read_q;
    end
  end

  assign read_next = rst_n && start;

  always_ff @(posedge clk) begin
    if (start) begin
      read_address_q <= dispatched_q[7:0];
      read_mark_q <= start_mark;
    end
  end

  assign read_enable = read_q;
  assign read_address = read_address_q;
  assign dispatched = dispatched_q;
  assign dispatched_next = dispatched_d;

  // Vector registers
  mld_clock_gate u_gate_vector (
    .clk        (clk),
    .enable     (load_q),
    .test_enable(scan_en),
    .gated_clk  (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    z_q <= read_z;
    row_q <= read_row;
    tag_q <= read_address_q;
    mark_q <= read_mark_q;
  end

  // Beats to tile 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      beat_q <= '0;
    end else if (load_q) begin
      valid_q <= 1'b1;
      beat_q <= '0;
    end else if (valid_q) begin
      valid_q <= beat_q != BEAT_W'(BEATS - 1);
      beat_q <= beat_q + 1'b1;
    end
  end

  // Root: metric 0, slot j holds z[7-j]
  for (genvar j = 0; j < DIMS; j++) begin : g_root
    assign root[METRIC_W + SLOT_W*j +: SLOT_W] = z_q[SLOT_W*(DIMS-1-j) +: SLOT_W];
  end

  assign root[METRIC_W-1:0] = '0;

  assign west_valid = valid_q;
  assign west_first = valid_q && beat_q == '0;
  assign west_tag = tag_q;
  assign west_slot = tag_q[VSLOT_W-1:0];
  assign west_mark = mark_q;
  assign west_surv = {EMPTY_WORD, west_first ? root : EMPTY_WORD};
  assign west_r = row_q;

endmodule
