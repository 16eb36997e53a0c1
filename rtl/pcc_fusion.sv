// Fusion estimator

module pcc_fusion (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   phase,
  input  logic [31:0]  frame_count,
  input  logic [3:0]   corr_valid,
  input  logic [95:0]  corr_residual,
  input  logic [95:0]  corr_early,
  input  logic [95:0]  corr_prompt,
  input  logic [95:0]  corr_late,
  input  logic [143:0] corr_coef,
  input  logic [3:0]   lane_run,
  input  logic [15:0]  slot_count,
  input  logic         ref_locked,
  input  logic         ref_full,
  input  logic         ref_first,
  input  logic         cfg_enable,
  input  logic [31:0]  cfg_lag,
  input  logic [31:0]  cfg_drift0,
  input  logic [31:0]  cfg_freq0,
  input  logic [31:0]  cfg_gain_t,
  input  logic [31:0]  cfg_gain_p,
  input  logic         power_req,
  input  logic [8:0]   power_addr,
  output logic [31:0]  power_rdata,
  output logic         power_ack,
  output logic [31:0]  loop_position,
  output logic [31:0]  loop_drift,
  output logic [31:0]  loop_phase,
  output logic [31:0]  loop_freq,
  output logic         loop_valid,
  output logic         stat_running,
  output logic         stat_window_ok,
  output logic         stat_window_error,
  output logic [31:0]  stat_seed,
  output logic [31:0]  stat_seed_frame,
  output logic [31:0]  stat_position,
  output logic [31:0]  stat_phase
);

  logic [3:0][22:0] weighted_term;
  logic [3:0][30:0] residual_power;
  logic [3:0][30:0] reference_power;
  logic [3:0]       window_complete;
  logic [3:0]       weight_load;
  logic [3:0][7:0]  next_weight;

  // Correlators, one for each lane
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    pcc_fusion_correlator u_correlator (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .phase           (phase),
      .corr_valid      (corr_valid[lane]),
      .lane_run        (lane_run[lane]),
      .corr_residual   (corr_residual[24*lane +: 24]),
      .corr_early      (corr_early[24*lane +: 24]),
      .corr_prompt     (corr_prompt[24*lane +: 24]),
      .corr_late       (corr_late[24*lane +: 24]),
      .corr_coef       (corr_coef[36*lane +: 36]),
      .weight_load     (weight_load[lane]),
      .next_weight     (next_weight[lane]),
      .weighted_term   (weighted_term[lane]),
      .residual_power  (residual_power[lane]),
      .reference_power (reference_power[lane]),
      .window_complete (window_complete[lane])
    );
  end

  logic [17:0] loop_error;

  pcc_fusion_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .weighted_term (weighted_term),
    .error         (loop_error)
  );

  pcc_fusion_loop u_loop (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .frame_count       (frame_count),
    .error             (loop_error),
    .slot_count        (slot_count),
    .ref_locked        (ref_locked),
    .ref_full          (ref_full),
    .ref_first         (ref_first),
    .cfg_enable        (cfg_enable),
    .cfg_lag           (cfg_lag),
    .cfg_drift0        (cfg_drift0),
    .cfg_freq0         (cfg_freq0),
    .cfg_gain_t        (cfg_gain_t),
    .cfg_gain_p        (cfg_gain_p),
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

  logic        residual_en;
  logic        residual_we;
  logic [7:0]  residual_addr;
  logic [31:0] residual_wdata;
  logic [31:0] residual_rdata;
  logic        reference_en;
  logic        reference_we;
  logic [7:0]  reference_addr;
  logic [31:0] reference_wdata;
  logic [31:0] reference_rdata;

  pcc_fusion_power u_power (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .window_complete (window_complete),
    .residual_power  (residual_power),
    .reference_power (reference_power),
    .weight_load     (weight_load),
    .next_weight     (next_weight),
    .residual_en     (residual_en),
    .residual_we     (residual_we),
    .residual_addr   (residual_addr),
    .residual_wdata  (residual_wdata),
    .residual_rdata  (residual_rdata),
    .reference_en    (reference_en),
    .reference_we    (reference_we),
    .reference_addr  (reference_addr),
    .reference_wdata (reference_wdata),
    .reference_rdata (reference_rdata),
    .power_req       (power_req),
    .power_addr      (power_addr),
    .power_rdata     (power_rdata),
    .power_ack       (power_ack)
  );

  // Window sums of the residual, lane l at 64 l to 64 l + 63
  pcc_sram_1p256x32 u_power_residual (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (residual_en),
    .we      (residual_we),
    .addr    (residual_addr),
    .wdata   (residual_wdata),
    .rdata   (residual_rdata)
  );

  // Window sums of the reference, same addresses
  pcc_sram_1p256x32 u_power_reference (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (reference_en),
    .we      (reference_we),
    .addr    (reference_addr),
    .wdata   (reference_wdata),
    .rdata   (reference_rdata)
  );

endmodule
