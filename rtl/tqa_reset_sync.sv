// Reset synchronizer with asynchronous assertion and release through two flops.
// test_mode holds the synchronized reset released, so that shifting a 0
// through the two scanned flops never resets the logic behind them.
module tqa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  assign rst_sync_n = sync_stage2_q | test_mode;

endmodule
