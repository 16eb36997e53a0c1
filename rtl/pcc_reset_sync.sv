// Reset synchronizer

module pcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  (* keep = "true" *) logic stage1_q;
  (* keep = "true" *) logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Hand the reset port straight through in test mode so that scan shift
  // never resets a flop through the synchronizer.
  assign rst_sync_n = test_mode ? rst_n : stage2_q;

endmodule
