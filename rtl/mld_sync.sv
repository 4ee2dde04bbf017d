// Two-flop synchronizer, one per bit
module mld_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;

  always_ff @(posedge clk) begin
    sync_stage1_q <= async_in;
    sync_stage2_q <= sync_stage1_q;
  end

  assign sync_out = sync_stage2_q;

endmodule
