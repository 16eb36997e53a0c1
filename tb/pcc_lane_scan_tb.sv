// Lane scan shift bench

module pcc_lane_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clock;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  wire [23:0] out_data;
  wire        out_valid;
  wire [31:0] snap_rdata;
  wire        snap_ack;
  wire        corr_valid;
  wire [23:0] corr_residual;
  wire [23:0] corr_early;
  wire [23:0] corr_prompt;
  wire [23:0] corr_late;
  wire [35:0] corr_coef;
  wire        stat_idle;
  wire        stat_snap_busy;
  wire        stat_snap_done;

  // Shift mode: both clocks from the tester, resets released, data inputs quiet
  pcc_lane dut (
    .clk_lane       (clock),
    .rst_lane_n     (1'b1),
    .clk_ref        (clock),
    .rst_ref_n      (1'b1),
    .in_data        (24'h0),
    .in_valid       (1'b0),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .ref_data       (24'h0),
    .ref_addr       (9'h0),
    .ref_valid      (1'b0),
    .frame_start    (1'b0),
    .loop_position  (32'h0),
    .loop_drift     (32'h0),
    .loop_phase     (32'h0),
    .loop_freq      (32'h0),
    .loop_valid     (1'b0),
    .cfg_run        (1'b0),
    .cfg_mu         (5'h0),
    .cfg_main_tap   (5'h0),
    .snap_arm       (1'b0),
    .snap_req       (1'b0),
    .snap_addr      (9'h0),
    .snap_rdata     (snap_rdata),
    .snap_ack       (snap_ack),
    .corr_valid     (corr_valid),
    .corr_residual  (corr_residual),
    .corr_early     (corr_early),
    .corr_prompt    (corr_prompt),
    .corr_late      (corr_late),
    .corr_coef      (corr_coef),
    .stat_idle      (stat_idle),
    .stat_snap_busy (stat_snap_busy),
    .stat_snap_done (stat_snap_done),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .test_mode      (1'b1),
    .scan_out       (scan_out)
  );

  pcc_scan_driver #(.CHAINS(4)) u_driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
