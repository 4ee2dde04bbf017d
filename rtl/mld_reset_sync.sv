// Core reset synchronizer, two flip-flops on rst_n
module mld_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk) begin
    sync_stage1_q <= rst_n;
    sync_stage2_q <= sync_stage1_q;
  end

  assign rst_n_sync = sync_stage2_q;

endmodule
