// Scan shift through the top's own chains, with the tiles as black boxes
`timescale 1ns/1ps

module scan_shift_top_tb;

  `include "scan_chains.svh"

  localparam int SHIFT_PERIOD_NS = 10;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [35:0] scan_in = '0;
  wire  [35:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // Both clocks at the shift period, functional inputs idle, resets released
  mld_top dut (
    .r_valid(1'b0), .r_ready(), .r_data('0), .z_valid(1'b0), .z_ready(), .z_data('0),
    .out_valid(), .out_tag(), .out_data(),
    .clk(shift_clk), .rst_n(1'b1), .hclk(shift_clk), .hresetn(1'b1),
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0),
    .ahb_hwdata('0), .ahb_hready(1'b1), .ahb_hreadyout(), .ahb_hrdata(), .ahb_hresp(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  `include "scan_shift_check.svh"

endmodule
