// Top-level bench with the unknown-state and lane clock monitors

module pcc_checks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  pcc_tb u_bench ();

  pcc_xstate_monitor #(.LANES(4)) u_xstate (
    .clk_dsp        (u_bench.clk_dsp),
    .pclk           (u_bench.pclk),
    .rst_dsp_n      (u_bench.rst_dsp_n),
    .presetn        (u_bench.presetn),
    .out_valid      (u_bench.out_valid),
    .out_data       ({u_bench.out_data[3], u_bench.out_data[2], u_bench.out_data[1], u_bench.out_data[0]}),
    .apb_ready      (u_bench.apb_ready),
    .apb_slverr     (u_bench.apb_slverr),
    .corr_valid     ({u_bench.dut.u_lane3.corr_valid, u_bench.dut.u_lane2.corr_valid,
                      u_bench.dut.u_lane1.corr_valid, u_bench.dut.u_lane0.corr_valid}),
    .stat_idle      ({u_bench.dut.u_lane3.stat_idle, u_bench.dut.u_lane2.stat_idle,
                      u_bench.dut.u_lane1.stat_idle, u_bench.dut.u_lane0.stat_idle}),
    .stat_snap_busy ({u_bench.dut.u_lane3.stat_snap_busy, u_bench.dut.u_lane2.stat_snap_busy,
                      u_bench.dut.u_lane1.stat_snap_busy, u_bench.dut.u_lane0.stat_snap_busy}),
    .stat_snap_done ({u_bench.dut.u_lane3.stat_snap_done, u_bench.dut.u_lane2.stat_snap_done,
                      u_bench.dut.u_lane1.stat_snap_done, u_bench.dut.u_lane0.stat_snap_done}),
    .snap_ack       ({u_bench.dut.u_lane3.snap_ack, u_bench.dut.u_lane2.snap_ack,
                      u_bench.dut.u_lane1.snap_ack, u_bench.dut.u_lane0.snap_ack})
  );

  // Show that the SRAM models start unknown, one of each kind
  initial begin
    #1;
    $display("XSTATE sram lane0.window word 0 %s",
             $isunknown(u_bench.dut.u_lane0.u_refwin.u_window.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0]) ? "unknown" : "known");
    $display("XSTATE sram lane0.snapshot word 0 %s",
             $isunknown(u_bench.dut.u_lane0.u_snapshot.u_snapshot.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0]) ? "unknown" : "known");
    $display("XSTATE sram power_residual word 0 %s",
             $isunknown(u_bench.dut.u_fusion.u_power_residual.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0]) ? "unknown" : "known");
  end

  pcc_lane_clock_monitor #(.LANES(4)) u_lane_clock (
    .rst_dsp_n  (u_bench.rst_dsp_n),
    .lane_clock (u_bench.dut.u_clock_reset.clk_lane)
  );

endmodule
