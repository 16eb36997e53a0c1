// Lane gate 2 enable unknown in reset

// Force the enable of lane gate 2 to x for four clk_dsp cycles from the
// first falling edge, while rst_dsp_n is still asserted. The latch then
// takes x in each low phase, so the gate start check must fail on
// u_lane_gate2 and on no other gate.
module pcc_gate_enable_fault (
  input wire clk_dsp,
  input wire rst_dsp_n
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    @(negedge clk_dsp);
    force u_lane_gate2.enable = 1'bx;
    $display("CASE lane gate 2 enable forced to x at %0.3f ns, rst_dsp_n %b", $realtime, rst_dsp_n);
    repeat (4) @(negedge clk_dsp);
    release u_lane_gate2.enable;
    $display("CASE lane gate 2 enable released at %0.3f ns, rst_dsp_n %b", $realtime, rst_dsp_n);
  end

endmodule

bind pcc_clock_reset pcc_gate_enable_fault u_enable_fault (
  .clk_dsp   (clk_dsp),
  .rst_dsp_n (rst_dsp_n)
);
