// Fusion estimator in lockstep with an earlier release's

`timescale 1ns/1ps

module unit_lockstep_fusion;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic [3:0]   phase;
  logic [31:0]  frame_count;
  logic [3:0]   corr_valid;
  logic [95:0]  corr_residual;
  logic [95:0]  corr_early;
  logic [95:0]  corr_prompt;
  logic [95:0]  corr_late;
  logic [143:0] corr_coef;
  logic [3:0]   lane_run;
  logic [15:0]  slot_count;
  logic         ref_locked;
  logic         ref_full;
  logic         ref_first;
  logic         cfg_enable;
  logic [31:0]  cfg_lag;
  logic [31:0]  cfg_drift0;
  logic [31:0]  cfg_freq0;
  logic [31:0]  cfg_gain_t;
  logic [31:0]  cfg_gain_p;
  logic         power_req;
  logic [8:0]   power_addr;

  // Outputs of the design and of the reference, in the same order
  logic [327:0] design_out;
  logic [327:0] reference_out;

  pcc_fusion u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .ref_locked        (ref_locked),
    .ref_full          (ref_full),
    .ref_first         (ref_first),
    .cfg_enable        (cfg_enable),
    .cfg_lag           (cfg_lag),
    .cfg_drift0        (cfg_drift0),
    .cfg_freq0         (cfg_freq0),
    .cfg_gain_t        (cfg_gain_t),
    .cfg_gain_p        (cfg_gain_p),
    .power_req         (power_req),
    .power_addr        (power_addr),
    .power_rdata       (design_out[31:0]),
    .power_ack         (design_out[32]),
    .loop_position     (design_out[64:33]),
    .loop_drift        (design_out[96:65]),
    .loop_phase        (design_out[128:97]),
    .loop_freq         (design_out[160:129]),
    .loop_valid        (design_out[161]),
    .stat_running      (design_out[162]),
    .stat_window_ok    (design_out[163]),
    .stat_window_error (design_out[164]),
    .stat_seed         (design_out[196:165]),
    .stat_seed_frame   (design_out[228:197]),
    .stat_position     (design_out[260:229]),
    .stat_phase        (design_out[292:261])
  );

  pcc_fusion_reference u_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .ref_locked        (ref_locked),
    .ref_full          (ref_full),
    .ref_first         (ref_first),
    .cfg_enable        (cfg_enable),
    .cfg_lag           (cfg_lag),
    .cfg_drift0        (cfg_drift0),
    .cfg_freq0         (cfg_freq0),
    .cfg_gain_t        (cfg_gain_t),
    .cfg_gain_p        (cfg_gain_p),
    .power_req         (power_req),
    .power_addr        (power_addr),
    .power_rdata       (reference_out[31:0]),
    .power_ack         (reference_out[32]),
    .loop_position     (reference_out[64:33]),
    .loop_drift        (reference_out[96:65]),
    .loop_phase        (reference_out[128:97]),
    .loop_freq         (reference_out[160:129]),
    .loop_valid        (reference_out[161]),
    .stat_running      (reference_out[162]),
    .stat_window_ok    (reference_out[163]),
    .stat_window_error (reference_out[164]),
    .stat_seed         (reference_out[196:165]),
    .stat_seed_frame   (reference_out[228:197]),
    .stat_position     (reference_out[260:229]),
    .stat_phase        (reference_out[292:261])
  );

  // Ports of the power memories and the loop error, which the outputs
  // see only later
  assign design_out[327:293] = {u_design.u_power_residual.en, u_design.u_power_residual.we,
                                u_design.u_power_reference.en, u_design.u_combiner.error,
                                u_design.u_power_residual.addr, u_design.u_power_residual.wdata[4:0]};
  assign reference_out[327:293] = {u_reference.u_power_residual.en, u_reference.u_power_residual.we,
                                   u_reference.u_power_reference.en, u_reference.u_combiner.error,
                                   u_reference.u_power_residual.addr, u_reference.u_power_residual.wdata[4:0]};

  int unsigned seed;
  int unsigned cycles;
  int unsigned differences = 0;
  int unsigned windows = 0;
  int unsigned weights = 0;
  logic        read_pending = 1'b0;

  // Pick an operand, often at the ends of its range
  function automatic logic [11:0] sample_part();
    case ($urandom_range(0, 9))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'hfff;
      3: return 12'h000;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [17:0] coef_part();
    case ($urandom_range(0, 9))
      0: return 18'h20000;
      1: return 18'h1ffff;
      default: return 18'($urandom);
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    void'($urandom(seed));
    phase = '0;
    frame_count = '0;
    corr_valid = '0;
    corr_residual = '0;
    corr_early = '0;
    corr_prompt = '0;
    corr_late = '0;
    corr_coef = '0;
    lane_run = 4'hf;
    slot_count = 16'd300;
    ref_locked = 1'b0;
    ref_full = 1'b0;
    ref_first = seed[0];
    cfg_enable = 1'b0;
    cfg_lag = 32'h0008_0000;
    cfg_drift0 = '0;
    cfg_freq0 = '0;
    cfg_gain_t = '0;
    cfg_gain_p = '0;
    power_req = 1'b0;
    power_addr = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    $display("unit lockstep of the fusion estimator, seed %0d, %0d cycles", seed, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Step the frame phase as the clock and reset controller does
      phase = (phase == 4'd11) ? 4'd0 : phase + 4'd1;
      if (phase == 4'd0) begin
        frame_count = frame_count + 32'd1;
      end

      // Offer new lane values every cycle, which both take in phase 4 only
      for (int lane = 0; lane < 4; lane++) begin
        corr_valid[lane] = ($urandom_range(0, 19) != 0);
        corr_residual[24*lane +: 24] = {sample_part(), sample_part()};
        corr_early[24*lane +: 24] = {sample_part(), sample_part()};
        corr_prompt[24*lane +: 24] = {sample_part(), sample_part()};
        corr_late[24*lane +: 24] = {sample_part(), sample_part()};
        corr_coef[36*lane +: 36] = {coef_part(), coef_part()};
      end

      // Stop and restart lanes at frame starts, and move the loop's inputs
      if ((phase == 4'd0) && ($urandom_range(0, 199) == 0)) begin
        lane_run[$urandom_range(0, 3)] ^= 1'b1;
      end
      slot_count = slot_count + 16'($urandom_range(0, 1));
      if (cycle == 100) begin
        ref_locked = 1'b1;
      end else if ($urandom_range(0, 4999) == 0) begin
        ref_locked = ~ref_locked;
      end
      ref_full = (cycle > 3000);
      if (cycle == 200) begin
        cfg_enable = 1'b1;
        cfg_gain_t = $urandom;
        cfg_gain_p = $urandom;
        cfg_drift0 = $urandom;
        cfg_freq0 = $urandom;
      end
      if ($urandom_range(0, 19999) == 0) begin
        cfg_gain_t = $urandom;
        cfg_gain_p = $urandom;
        cfg_lag = $urandom_range(0, 32'h0020_0000);
      end
      if ($urandom_range(0, 29999) == 0) begin
        cfg_enable = ~cfg_enable;
      end

      // Read the power memories as the bridge does, holding the address
      // until the answer
      power_req = 1'b0;
      if (!read_pending && ($urandom_range(0, 499) == 0)) begin
        power_req = 1'b1;
        power_addr = 9'($urandom);
        read_pending = 1'b1;
      end

      // Reset both now and then, restarting the frame
      if ($urandom_range(0, 149999) == 0) begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        phase = 4'd0;
        read_pending = 1'b0;
      end
    end

    $display("lockstep: %0d windows started, %0d weights committed, %0d differing cycles", windows, weights, differences);
    if (differences == 0) begin
      $display("PASS unit_lockstep_fusion seed %0d", seed);
    end else begin
      $display("FAIL unit_lockstep_fusion seed %0d, %0d differing cycles", seed, differences);
    end
    $finish;
  end

  // Compare just before each rising edge
  always @(negedge clk) begin
    if (rst_n && (design_out !== reference_out)) begin
      differences++;
      if (differences <= 5) begin
        $display("DIFFERENCE at %0t ns, phase %0d: design %h, reference %h", $time, phase, design_out, reference_out);
      end
    end
  end

  // Count the windows and weight commits that the run went through
  always @(posedge clk) begin
    if (reference_out[32]) begin
      read_pending <= 1'b0;
    end
    if ((phase == 4'd1) && (u_reference.u_power.window_done != '0)) begin
      windows++;
    end
    if ((phase == 4'd10) && (u_reference.u_power.commit_delay[0] == 3'd1)) begin
      weights++;
    end
  end

endmodule
