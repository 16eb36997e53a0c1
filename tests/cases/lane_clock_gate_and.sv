// Lane clock gates without their latch

// A plain AND in place of the latch-based cell at the four lane gates. The
// gate enable changes just after the rising edge of clk_dsp, so a stop cuts
// the pulse that is high at that moment. The lane clock pulse check must
// fail on it. Every register gate keeps the cell's latch, so that the
// lanes' function is the design's.
module pcc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latched;
  bit   lane_gate;

  // Find the lane gates by their instance name
  initial begin
    string path;
    path = $sformatf("%m");
    lane_gate = 1'b0;
    for (int index = 0; index + 11 <= path.len(); index++) begin
      if (path.substr(index, index + 10) == "u_lane_gate") begin
        lane_gate = 1'b1;
      end
    end
  end

  always_latch begin
    if (!clk) begin
      latched = enable | test_enable;
    end
  end

  assign gated_clk = lane_gate ? clk & (enable | test_enable) : clk & latched;

endmodule
