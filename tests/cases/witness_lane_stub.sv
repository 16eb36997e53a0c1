// Lane as the proof sees it

module pcc_lane (
  input  logic        clk_lane,
  input  logic        rst_lane_n,
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic [23:0] in_data,
  input  logic        in_valid,
  output logic [23:0] out_data,
  output logic        out_valid,
  input  logic [23:0] ref_data,
  input  logic [8:0]  ref_addr,
  input  logic        ref_valid,
  input  logic        frame_start,
  input  logic [31:0] loop_position,
  input  logic [31:0] loop_drift,
  input  logic [31:0] loop_phase,
  input  logic [31:0] loop_freq,
  input  logic        loop_valid,
  input  logic        cfg_run,
  input  logic [4:0]  cfg_mu,
  input  logic [4:0]  cfg_main_tap,
  input  logic        snap_arm,
  input  logic        snap_req,
  input  logic [8:0]  snap_addr,
  output logic [31:0] snap_rdata,
  output logic        snap_ack,
  output logic        corr_valid,
  output logic [23:0] corr_residual,
  output logic [23:0] corr_early,
  output logic [23:0] corr_prompt,
  output logic [23:0] corr_late,
  output logic [35:0] corr_coef,
  output logic        stat_idle,
  output logic        stat_snap_busy,
  output logic        stat_snap_done,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic        test_mode,
  output logic [3:0]  scan_out
);

  // The replay forces every output from the witness

endmodule
