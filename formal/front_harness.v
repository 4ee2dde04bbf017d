// Free inputs and a toggling clock for front_unit
module front_harness (
  input          rst_n,
  input          z_available,
  input          row_available,
  input  [111:0] read_z,
  input  [431:0] read_row,
  input          set_arrived,
  input  [255:0] set_data,
  input          mark_returned
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  front_unit u_unit (
    .clk(clk), .rst_n(rst_n), .z_available(z_available), .row_available(row_available),
    .read_z(read_z), .read_row(read_row), .set_arrived(set_arrived), .set_data(set_data),
    .mark_returned(mark_returned)
  );

endmodule
