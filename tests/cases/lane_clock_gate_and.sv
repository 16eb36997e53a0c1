// Lane clock gate without its latch

// A plain AND in place of the latch-based cell. The gate enable changes just
// after the rising edge of clk_dsp, so a stop cuts the pulse that is high
// at that moment. The lane clock pulse check must fail on it.
module pcc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk & (enable | test_enable);

endmodule
