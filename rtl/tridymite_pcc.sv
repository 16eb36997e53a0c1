// Tridymite-PCC top level

module tridymite_pcc
  import pcc_pkg::*;
(
  input  logic [23:0] lane0_in_data,
  input  logic        lane0_in_valid,
  output logic [23:0] lane0_out_data,
  output logic        lane0_out_valid,
  input  logic [23:0] lane1_in_data,
  input  logic        lane1_in_valid,
  output logic [23:0] lane1_out_data,
  output logic        lane1_out_valid,
  input  logic [23:0] lane2_in_data,
  input  logic        lane2_in_valid,
  output logic [23:0] lane2_out_data,
  output logic        lane2_out_valid,
  input  logic [23:0] lane3_in_data,
  input  logic        lane3_in_valid,
  output logic [23:0] lane3_out_data,
  output logic        lane3_out_valid,
  input  logic [23:0] ref_data,
  input  logic [1:0]  ref_carrier,
  input  logic        ref_valid,
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic         rst_dsp_sync_n;
  logic         rst_apb_sync_n;
  logic         rst_ref_sync_n;
  logic         dsp_settled;
  logic [3:0]   phase;
  logic [31:0]  frame_count;
  logic         frame_start;
  logic         command_open;

  logic [3:0]   clk_lane;
  logic [3:0]   rst_lane_n;
  logic [3:0]   lane_cfg_run;
  logic [3:0]   lane_run;
  logic [3:0]   lane_in_valid;
  logic [3:0]   lane_idle;
  logic [3:0]   lane_busy;
  logic [3:0]   lane_open;
  logic [3:0]   lane_in_reset;
  logic [7:0]   lane_state;
  logic [7:0]   lane_command;
  logic [127:0] lane_stamp;
  logic [127:0] lane_discard;
  logic [3:0]   late_set;
  logic [3:0]   command_write;
  logic [3:0]   stamp_write;
  logic         frame_write;
  logic [31:0]  write_data;

  logic [23:0]  window_data;
  logic [WINDOW_BITS-1:0] window_addr;
  logic [3:0]   window_valid;
  logic [15:0]  slot_count;
  logic         slot_locked;
  logic         slot_full;
  logic         slot_first;
  logic         order_error;

  logic         cfg_enable;
  logic [31:0]  cfg_lag;
  logic [31:0]  cfg_drift0;
  logic [31:0]  cfg_freq0;
  logic [31:0]  cfg_gain_t;
  logic [31:0]  cfg_gain_p;
  logic [19:0]  cfg_mu;
  logic [19:0]  cfg_main_tap;

  logic [31:0]  loop_position;
  logic [31:0]  loop_drift;
  logic [31:0]  loop_phase;
  logic [31:0]  loop_freq;
  logic         loop_valid;
  logic         stat_running;
  logic         stat_window_ok;
  logic         stat_window_error;
  logic [31:0]  stat_seed;
  logic [31:0]  stat_seed_frame;
  logic [31:0]  stat_position;
  logic [31:0]  stat_phase;
  logic         power_req;
  logic [8:0]   power_addr;
  logic [31:0]  power_rdata;
  logic         power_ack;

  logic [3:0]   snap_arm;
  logic [3:0]   snap_req;
  logic [8:0]   snap_addr;
  logic [127:0] snap_rdata;
  logic [3:0]   snap_ack;
  logic [3:0]   snap_busy;
  logic [3:0]   snap_done;

  logic [3:0]   corr_valid;
  logic [95:0]  corr_residual;
  logic [95:0]  corr_early;
  logic [95:0]  corr_prompt;
  logic [95:0]  corr_late;
  logic [143:0] corr_coef;

  assign lane_in_valid = {lane3_in_valid, lane2_in_valid, lane1_in_valid, lane0_in_valid};

  // The top's own chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  // Lane partitions, lane 0 at the north end
  pcc_lane u_lane0 (
    .in_data         (lane0_in_data),
    .in_valid        (lane0_in_valid),
    .out_data        (lane0_out_data),
    .out_valid       (lane0_out_valid),
    .clk_lane        (clk_lane[0]),
    .rst_lane_n      (rst_lane_n[0]),
    .clk_ref         (clk_ref),
    .rst_ref_n       (rst_ref_sync_n),
    .ref_data        (window_data),
    .ref_addr        (window_addr),
    .ref_valid       (window_valid[0]),
    .frame_start     (frame_start),
    .loop_position   (loop_position),
    .loop_drift      (loop_drift),
    .loop_phase      (loop_phase),
    .loop_freq       (loop_freq),
    .loop_valid      (loop_valid),
    .cfg_run         (lane_cfg_run[0]),
    .cfg_mu          (cfg_mu[4:0]),
    .cfg_main_tap    (cfg_main_tap[4:0]),
    .snap_arm        (snap_arm[0]),
    .snap_req        (snap_req[0]),
    .snap_addr       (snap_addr),
    .snap_rdata      (snap_rdata[31:0]),
    .snap_ack        (snap_ack[0]),
    .corr_valid      (corr_valid[0]),
    .corr_residual   (corr_residual[23:0]),
    .corr_early      (corr_early[23:0]),
    .corr_prompt     (corr_prompt[23:0]),
    .corr_late       (corr_late[23:0]),
    .corr_coef       (corr_coef[35:0]),
    .stat_idle       (lane_idle[0]),
    .stat_snap_busy  (snap_busy[0]),
    .stat_snap_done  (snap_done[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  pcc_lane u_lane1 (
    .in_data         (lane1_in_data),
    .in_valid        (lane1_in_valid),
    .out_data        (lane1_out_data),
    .out_valid       (lane1_out_valid),
    .clk_lane        (clk_lane[1]),
    .rst_lane_n      (rst_lane_n[1]),
    .clk_ref         (clk_ref),
    .rst_ref_n       (rst_ref_sync_n),
    .ref_data        (window_data),
    .ref_addr        (window_addr),
    .ref_valid       (window_valid[1]),
    .frame_start     (frame_start),
    .loop_position   (loop_position),
    .loop_drift      (loop_drift),
    .loop_phase      (loop_phase),
    .loop_freq       (loop_freq),
    .loop_valid      (loop_valid),
    .cfg_run         (lane_cfg_run[1]),
    .cfg_mu          (cfg_mu[9:5]),
    .cfg_main_tap    (cfg_main_tap[9:5]),
    .snap_arm        (snap_arm[1]),
    .snap_req        (snap_req[1]),
    .snap_addr       (snap_addr),
    .snap_rdata      (snap_rdata[63:32]),
    .snap_ack        (snap_ack[1]),
    .corr_valid      (corr_valid[1]),
    .corr_residual   (corr_residual[47:24]),
    .corr_early      (corr_early[47:24]),
    .corr_prompt     (corr_prompt[47:24]),
    .corr_late       (corr_late[47:24]),
    .corr_coef       (corr_coef[71:36]),
    .stat_idle       (lane_idle[1]),
    .stat_snap_busy  (snap_busy[1]),
    .stat_snap_done  (snap_done[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  pcc_lane u_lane2 (
    .in_data         (lane2_in_data),
    .in_valid        (lane2_in_valid),
    .out_data        (lane2_out_data),
    .out_valid       (lane2_out_valid),
    .clk_lane        (clk_lane[2]),
    .rst_lane_n      (rst_lane_n[2]),
    .clk_ref         (clk_ref),
    .rst_ref_n       (rst_ref_sync_n),
    .ref_data        (window_data),
    .ref_addr        (window_addr),
    .ref_valid       (window_valid[2]),
    .frame_start     (frame_start),
    .loop_position   (loop_position),
    .loop_drift      (loop_drift),
    .loop_phase      (loop_phase),
    .loop_freq       (loop_freq),
    .loop_valid      (loop_valid),
    .cfg_run         (lane_cfg_run[2]),
    .cfg_mu          (cfg_mu[14:10]),
    .cfg_main_tap    (cfg_main_tap[14:10]),
    .snap_arm        (snap_arm[2]),
    .snap_req        (snap_req[2]),
    .snap_addr       (snap_addr),
    .snap_rdata      (snap_rdata[95:64]),
    .snap_ack        (snap_ack[2]),
    .corr_valid      (corr_valid[2]),
    .corr_residual   (corr_residual[71:48]),
    .corr_early      (corr_early[71:48]),
    .corr_prompt     (corr_prompt[71:48]),
    .corr_late       (corr_late[71:48]),
    .corr_coef       (corr_coef[107:72]),
    .stat_idle       (lane_idle[2]),
    .stat_snap_busy  (snap_busy[2]),
    .stat_snap_done  (snap_done[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  pcc_lane u_lane3 (
    .in_data         (lane3_in_data),
    .in_valid        (lane3_in_valid),
    .out_data        (lane3_out_data),
    .out_valid       (lane3_out_valid),
    .clk_lane        (clk_lane[3]),
    .rst_lane_n      (rst_lane_n[3]),
    .clk_ref         (clk_ref),
    .rst_ref_n       (rst_ref_sync_n),
    .ref_data        (window_data),
    .ref_addr        (window_addr),
    .ref_valid       (window_valid[3]),
    .frame_start     (frame_start),
    .loop_position   (loop_position),
    .loop_drift      (loop_drift),
    .loop_phase      (loop_phase),
    .loop_freq       (loop_freq),
    .loop_valid      (loop_valid),
    .cfg_run         (lane_cfg_run[3]),
    .cfg_mu          (cfg_mu[19:15]),
    .cfg_main_tap    (cfg_main_tap[19:15]),
    .snap_arm        (snap_arm[3]),
    .snap_req        (snap_req[3]),
    .snap_addr       (snap_addr),
    .snap_rdata      (snap_rdata[127:96]),
    .snap_ack        (snap_ack[3]),
    .corr_valid      (corr_valid[3]),
    .corr_residual   (corr_residual[95:72]),
    .corr_early      (corr_early[95:72]),
    .corr_prompt     (corr_prompt[95:72]),
    .corr_late       (corr_late[95:72]),
    .corr_coef       (corr_coef[143:108]),
    .stat_idle       (lane_idle[3]),
    .stat_snap_busy  (snap_busy[3]),
    .stat_snap_done  (snap_done[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Reference input
  pcc_refin u_refin (
    .clk_ref        (clk_ref),
    .rst_ref_n      (rst_ref_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ref_data       (ref_data),
    .ref_carrier    (ref_carrier),
    .ref_valid      (ref_valid),
    .rst_ref_sync_n (rst_ref_sync_n),
    .window_data    (window_data),
    .window_addr    (window_addr),
    .window_valid   (window_valid),
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (rst_dsp_sync_n),
    .dsp_settled    (dsp_settled),
    .slot_count     (slot_count),
    .slot_locked    (slot_locked),
    .slot_full      (slot_full),
    .slot_first     (slot_first),
    .order_error    (order_error)
  );

  // Clock and reset controller
  pcc_clock_reset u_clock_reset (
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (rst_dsp_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_dsp_sync_n (rst_dsp_sync_n),
    .rst_apb_sync_n (rst_apb_sync_n),
    .dsp_settled    (dsp_settled),
    .phase          (phase),
    .frame_count    (frame_count),
    .frame_start    (frame_start),
    .command_open   (command_open),
    .clk_lane       (clk_lane),
    .rst_lane_n     (rst_lane_n),
    .lane_cfg_run   (lane_cfg_run),
    .lane_run       (lane_run),
    .lane_in_valid  (lane_in_valid),
    .lane_idle      (lane_idle),
    .lane_busy      (lane_busy),
    .lane_open      (lane_open),
    .lane_in_reset  (lane_in_reset),
    .lane_state     (lane_state),
    .lane_command   (lane_command),
    .lane_stamp     (lane_stamp),
    .lane_discard   (lane_discard),
    .late_set       (late_set),
    .command_write  (command_write),
    .stamp_write    (stamp_write),
    .frame_write    (frame_write),
    .write_data     (write_data)
  );

  // Fusion estimator
  pcc_fusion u_fusion (
    .clk               (clk_dsp),
    .rst_n             (rst_dsp_sync_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .frame_count       (frame_count),
    .corr_valid        (corr_valid),
    .corr_residual     (corr_residual),
    .corr_early        (corr_early),
    .corr_prompt       (corr_prompt),
    .corr_late         (corr_late),
    .corr_coef         (corr_coef),
    .lane_run          (lane_run),
    .slot_count        (slot_count),
    .ref_locked        (slot_locked),
    .ref_full          (slot_full),
    .ref_first         (slot_first),
    .cfg_enable        (cfg_enable),
    .cfg_lag           (cfg_lag),
    .cfg_drift0        (cfg_drift0),
    .cfg_freq0         (cfg_freq0),
    .cfg_gain_t        (cfg_gain_t),
    .cfg_gain_p        (cfg_gain_p),
    .power_req         (power_req),
    .power_addr        (power_addr),
    .power_rdata       (power_rdata),
    .power_ack         (power_ack),
    .loop_position     (loop_position),
    .loop_drift        (loop_drift),
    .loop_phase        (loop_phase),
    .loop_freq         (loop_freq),
    .loop_valid        (loop_valid),
    .stat_running      (stat_running),
    .stat_window_ok    (stat_window_ok),
    .stat_window_error (stat_window_error),
    .stat_seed         (stat_seed),
    .stat_seed_frame   (stat_seed_frame),
    .stat_position     (stat_position),
    .stat_phase        (stat_phase)
  );

  // APB register file and its bridge to clk_dsp
  pcc_apb_regs u_apb_regs (
    .pclk              (pclk),
    .rst_apb_n         (rst_apb_sync_n),
    .scan_en           (scan_en),
    .apb_addr          (apb_addr),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .clk_dsp           (clk_dsp),
    .rst_dsp_n         (rst_dsp_sync_n),
    .dsp_settled       (dsp_settled),
    .cfg_enable        (cfg_enable),
    .cfg_lag           (cfg_lag),
    .cfg_drift0        (cfg_drift0),
    .cfg_freq0         (cfg_freq0),
    .cfg_gain_t        (cfg_gain_t),
    .cfg_gain_p        (cfg_gain_p),
    .cfg_mu            (cfg_mu),
    .cfg_main_tap      (cfg_main_tap),
    .stat_running      (stat_running),
    .stat_window_ok    (stat_window_ok),
    .stat_window_error (stat_window_error),
    .stat_seed         (stat_seed),
    .stat_seed_frame   (stat_seed_frame),
    .stat_position     (stat_position),
    .stat_phase        (stat_phase),
    .ref_locked        (slot_locked),
    .ref_order_error   (order_error),
    .frame_count       (frame_count),
    .command_open      (command_open),
    .lane_open         (lane_open),
    .lane_in_reset     (lane_in_reset),
    .lane_state        (lane_state),
    .lane_command      (lane_command),
    .lane_stamp        (lane_stamp),
    .lane_discard      (lane_discard),
    .late_set          (late_set),
    .lane_busy         (lane_busy),
    .command_write     (command_write),
    .stamp_write       (stamp_write),
    .frame_write       (frame_write),
    .write_data        (write_data),
    .snap_arm          (snap_arm),
    .snap_req          (snap_req),
    .snap_addr         (snap_addr),
    .snap_rdata        (snap_rdata),
    .snap_ack          (snap_ack),
    .snap_busy         (snap_busy),
    .snap_done         (snap_done),
    .power_req         (power_req),
    .power_addr        (power_addr),
    .power_rdata       (power_rdata),
    .power_ack         (power_ack)
  );

endmodule
