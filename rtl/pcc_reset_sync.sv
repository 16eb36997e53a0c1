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
  // never resets a flop through the synchronizer. The bypass is a kept mux
  // cell, so that synthesis cannot merge it into the enables that the reset
  // opens, where functional mode's case analysis would no longer cut the
  // reset port from them.
  (* keep = "true", dont_touch = "true" *)
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
