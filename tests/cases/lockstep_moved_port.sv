// Lockstep bench with lane ports moved by a cycle

module pcc_lockstep_moved_tb;

  timeunit 1ns;
  timeprecision 1ps;

  pcc_lockstep_tb u_lockstep ();

  string      plant = "";
  logic       valid_stage;
  logic       late_valid;
  logic [4:0] late_mu;
  logic [4:0] late_reference_mu;

  // Delay lane 1's out_valid by a register with the lane's reset, rebuilt
  // from the subtractor's load so that the forced port does not feed itself
  always @(posedge u_lockstep.u_bench.dut.u_lane1.clk_lane or negedge u_lockstep.u_bench.dut.u_lane1.rst_n) begin
    if (!u_lockstep.u_bench.dut.u_lane1.rst_n) begin
      valid_stage <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      valid_stage <= u_lockstep.u_bench.dut.u_lane1.u_subtract.output_load;
      late_valid <= valid_stage;
    end
  end

  // Delay lane 1's cfg_mu by one lane clock in either design. The lane takes
  // it only at a frame edge, and it changes only after an APB write, early in
  // a frame, so the move is not expected to reach another signal.
  always @(posedge u_lockstep.u_bench.dut.u_lane1.clk_lane) begin
    late_mu <= u_lockstep.u_bench.dut.u_apb_regs.u_dsp_side.cfg_mu_q[9:5];
  end

  always @(posedge u_lockstep.u_reference.u_lane1.clk_lane) begin
    late_reference_mu <= u_lockstep.u_reference.u_apb_regs.u_dsp_side.cfg_mu_q[9:5];
  end

  initial begin
    void'($value$plusargs("plant=%s", plant));
    case (plant)
      "late_valid": begin
        force u_lockstep.u_bench.dut.u_lane1.out_valid = late_valid;
        $display("CASE late_valid: design u_lane1.out_valid one clk_lane cycle late from %0.3f ns", $realtime);
      end
      "late_mu": begin
        force u_lockstep.u_bench.dut.u_lane1.cfg_mu = late_mu;
        $display("CASE late_mu: design u_lane1.cfg_mu one clk_lane cycle late from %0.3f ns", $realtime);
      end
      "early_mu": begin
        force u_lockstep.u_reference.u_lane1.cfg_mu = late_reference_mu;
        $display("CASE early_mu: reference u_lane1.cfg_mu one clk_lane cycle late from %0.3f ns", $realtime);
      end
      default: $fatal(1, "CASE no plant named '%s'", plant);
    endcase
  end

endmodule
