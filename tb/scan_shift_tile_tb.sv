// Scan shift through the tile's netlist, every chain at once
`timescale 1ns/1ps

module scan_shift_tile_tb;

  `include "scan_chains.svh"

  localparam int SHIFT_PERIOD_NS = 10;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // Functional inputs idle, reset released
  mld_tile dut (
    .clk(shift_clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .west_valid(1'b0), .west_first(1'b0), .west_level('0), .west_tag('0), .west_slot('0),
    .west_mark(1'b0), .west_surv('0), .west_r('0),
    .east_valid(), .east_first(), .east_level(), .east_tag(), .east_slot(), .east_mark(),
    .east_surv(), .east_r(),
    .path_valid(), .path_slot(), .path_beat(), .path_entry(),
    .cfg_threshold('0), .cfg_margin('0)
  );

  `include "scan_shift_check.svh"

endmodule
