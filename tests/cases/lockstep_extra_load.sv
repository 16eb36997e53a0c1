// Lockstep bench with one extra register load

module pcc_lockstep_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  pcc_lockstep_tb u_lockstep ();

  // Open the lane 2 Farrow gate of x[-1] also in the fourth cycle after each
  // start, so that x_m1 takes x[2]. The register is read only in the third
  // cycle, so the bench's outputs are not expected to change.
  initial begin
    force u_lockstep.u_bench.dut.u_lane2.u_farrow.g_stage[1].u_gate_stage.enable =
      u_lockstep.u_bench.dut.u_lane2.u_farrow.started[1] | u_lockstep.u_bench.dut.u_lane2.u_farrow.started[4];
    $display("CASE u_lane2.u_farrow.g_stage[1].u_gate_stage also enabled by started[4]");
  end

endmodule
