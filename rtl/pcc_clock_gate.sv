// Clock gate cell

module pcc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Keep the latch-based cell; constraints name u_cell/GCLK
  (* keep = "true", dont_touch = "true" *)
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
