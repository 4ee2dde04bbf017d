// Four-state start of the tile: every control output known from the end of reset
`timescale 1ns/1ps

module xcheck_tile_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic west_valid = 1'b0;
  logic west_first = 1'b0;
  logic west_mark = 1'b0;
  logic [2:0] west_level = '0;
  logic [7:0] west_tag = '0;
  logic [5:0] west_slot = '0;
  logic [255:0] west_surv = '0;
  logic [431:0] west_r = '0;
  logic [15:0] cfg_threshold = 16'd1000;
  logic [15:0] cfg_margin = 16'd100;
  wire east_valid;
  wire path_valid;

  initial $timeformat(-9, 3, " ns", 0);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  mld_tile dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in('0), .scan_out(),
    .west_valid(west_valid), .west_first(west_first), .west_level(west_level), .west_tag(west_tag),
    .west_slot(west_slot), .west_mark(west_mark), .west_surv(west_surv), .west_r(west_r),
    .east_valid(east_valid), .east_first(), .east_level(), .east_tag(), .east_slot(), .east_mark(),
    .east_surv(), .east_r(),
    .path_valid(path_valid), .path_slot(), .path_beat(), .path_entry(),
    .cfg_threshold(cfg_threshold), .cfg_margin(cfg_margin)
  );

  // Control outputs, sampled in the middle of each cycle after reset
  int checked = 0;
  int unknown = 0;
  int east_beats = 0;
  int path_writes = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      east_beats += east_valid === 1'b1;
      path_writes += path_valid === 1'b1;
      if ($isunknown({east_valid, path_valid})) begin
        if (unknown < 10) begin
          $display("xcheck: %t: east_valid %b, path_valid %b", $realtime, east_valid, path_valid);
        end
        unknown++;
      end
    end
  end

  // Random beat of a vector, two beats a vector with a free cycle between vectors
  task automatic drive_beat(bit valid, bit first);
    west_valid = valid;
    west_first = valid && first;
    west_mark = valid && $urandom_range(1);
    west_level = $urandom;
    west_tag = $urandom;
    west_slot = $urandom;
    for (int word = 0; word < $bits(west_surv) / 32; word++) west_surv[32 * word +: 32] = $urandom;
    for (int word = 0; word < $bits(west_r) / 16; word++) west_r[16 * word +: 16] = $urandom;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      drive_beat(cycle % 3 != 2, cycle % 3 == 0);
      @(negedge clk);
    end
    drive_beat(1'b0, 1'b0);
    west_valid = 1'b0;
    repeat (40) @(negedge clk);

    if (unknown != 0 || checked < IDLE_CYCLES + TRAFFIC_CYCLES) begin
      $error("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown, checked);
    end else begin
      $display("XCHECK PASS: %0d cycles, east_valid and path_valid known in each (%0d east beats, %0d path writes)",
               checked, east_beats, path_writes);
    end
    $finish;
  end

endmodule
