// Free inputs and a toggling clock for tile_unit
module tile_harness (
  input          rst_n,
  input          west_valid,
  input          west_first,
  input  [2:0]   west_level,
  input  [7:0]   west_tag,
  input  [5:0]   west_slot,
  input          west_mark,
  input  [255:0] west_surv,
  input  [431:0] west_r,
  input  [15:0]  cfg_threshold,
  input  [15:0]  cfg_margin
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  tile_unit u_unit (
    .clk(clk), .rst_n(rst_n), .west_valid(west_valid), .west_first(west_first),
    .west_level(west_level), .west_tag(west_tag), .west_slot(west_slot), .west_mark(west_mark),
    .west_surv(west_surv), .west_r(west_r), .cfg_threshold(cfg_threshold), .cfg_margin(cfg_margin)
  );

endmodule
