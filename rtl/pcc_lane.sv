// Lane partition

module pcc_lane
  import pcc_pkg::*;
(
  input  logic        clk_lane,
  input  logic        rst_lane_n,
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic [23:0] in_data,
  input  logic        in_valid,
  output logic [23:0] out_data,
  output logic        out_valid,
  input  logic [23:0] ref_data,
  input  logic [WINDOW_BITS-1:0] ref_addr,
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        test_mode,
  output logic [3:0]  scan_out
);

  // Older samples that a refill adds until the history reaches TAPS + 1
  localparam int REFILLS = TAPS - TAPS / 3;

  // Tie off the scan chains, which are stitched after synthesis
  assign scan_out = '0;

  // Reset
  logic rst_n;

  pcc_reset_sync u_reset_sync (
    .clk        (clk_lane),
    .rst_n      (rst_lane_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  // Frame phase, counted from the edge that sees frame_start.
  // The first frame after a reset runs, although cfg_run is low for it
  // because its sample is discarded, so fresh stands in for cfg_run there.
  logic       framed;
  logic       fresh;
  logic       parity;
  logic [3:0] phase;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      fresh <= 1'b1;
      parity <= 1'b0;
      phase <= 4'd11;
    end else if (frame_start) begin
      framed <= 1'b1;
      fresh <= 1'b0;
      parity <= ~parity;
      phase <= 4'd0;
    end else if (framed) begin
      phase <= (phase == 4'd11) ? 4'd0 : phase + 4'd1;
    end
  end

  // Wide loads at the frame start.
  // They follow the registered phase rather than frame_start, so that the
  // port drives only the control flops. Before the first frame_start the
  // phase rests at 11 and they load every cycle, which is harmless.
  logic frame_edge;

  assign frame_edge = phase == 4'd11;

  // Register the loop state and settings
  logic        run;
  logic        state_valid;
  logic [31:0] state_position;
  logic [31:0] state_drift;
  logic [31:0] state_phase;
  logic [31:0] state_freq;
  logic [4:0]  step_size;
  logic [4:0]  main_tap;
  logic [4:0]  main_tap_next;

  always_comb begin
    if (cfg_main_tap == 5'd0) begin
      main_tap_next = 5'd1;
    end else if (6'(cfg_main_tap) > 6'(TAPS - 1)) begin
      main_tap_next = 5'(TAPS - 1);
    end else begin
      main_tap_next = cfg_main_tap;
    end
  end

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      state_valid <= 1'b0;
    end else if (frame_start) begin
      run <= cfg_run | fresh;
      state_valid <= loop_valid;
    end
  end

  // Gate the registers that load at the frame edge
  logic frame_clk;

  pcc_clock_gate u_gate_frame (
    .clk         (clk_lane),
    .enable      (frame_edge),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    state_position <= loop_position;
    state_drift <= loop_drift;
    state_phase <= loop_phase;
    state_freq <= loop_freq;
    step_size <= cfg_mu;
  end

  // Reset main_tap, which the filter's catch gates decode, so that their
  // enables are known while the lane is in reset
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_tap <= 5'd1;
    end else begin
      main_tap <= main_tap_next;
    end
  end

  // Hold the received sample, then stage it through frames n to n + 2
  logic        accept;
  logic        hold_valid;
  logic [23:0] hold_data;
  logic        stage1_held;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic [23:0] stage1_data;
  logic [23:0] stage2_data;
  logic [23:0] stage3_data;

  assign accept = in_valid & cfg_run;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      stage1_held <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (frame_start) begin
      hold_valid <= 1'b0;
      stage1_held <= accept | hold_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end else if (accept) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge frame_clk) begin
    stage1_data <= accept ? in_data : hold_data;
    stage2_data <= stage1_data;
    stage3_data <= stage2_data;
  end

  // Gate the hold register, which loads at any phase but the frame edge
  logic hold_load;
  logic hold_clk;

  assign hold_load = accept & ~frame_edge;

  pcc_clock_gate u_gate_hold (
    .clk         (clk_lane),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

  // Plan the frame in phase 0.
  // A frame that starts a refill takes its own sample in phase 0 and two
  // older ones in phases 4 and 8. Later refill frames take the older ones in
  // phases 0 and 4 and their own sample in phase 8. Otherwise the older
  // samples of the last refill frame would reach the delay line after the
  // replica of that frame's sample has read them.
  logic       compute;
  logic       refill_begin;
  logic       refill_continue;
  logic [1:0] refills_now;
  logic [5:0] history;
  logic [5:0] history_sum;
  logic [5:0] history_next;
  logic       slot4_refill;
  logic       slot8_refill;
  logic       slot8_current;

  assign compute = run & state_valid;
  assign refill_begin = compute && history == 6'd0;
  assign refill_continue = compute && history != 6'd0 && history < 6'(TAPS);

  always_comb begin
    if (refill_begin) begin
      refills_now = 2'd2;
    end else if (refill_continue && history == 6'(TAPS - 1)) begin
      refills_now = 2'd1;
    end else if (refill_continue) begin
      refills_now = 2'd2;
    end else begin
      refills_now = 2'd0;
    end
  end

  assign history_sum = history + 6'd1 + 6'(refills_now);

  always_comb begin
    if (!compute) begin
      history_next = 6'd0;
    end else if (history_sum > 6'(TAPS + 1)) begin
      history_next = 6'(TAPS + 1);
    end else begin
      history_next = history_sum;
    end
  end

  // Gate the plan registers
  logic plan_load;
  logic plan_clk;

  assign plan_load = framed && phase == 4'd0;

  // Open in reset, so that an event simulator resets the bank when the
  // reset starts low
  pcc_clock_gate u_gate_plan (
    .clk         (clk_lane),
    .enable      (plan_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 6'd0;
      stage1_valid <= 1'b0;
      slot4_refill <= 1'b0;
      slot8_refill <= 1'b0;
      slot8_current <= 1'b0;
    end else begin
      history <= history_next;
      stage1_valid <= stage1_held && compute && history_next == 6'(TAPS + 1);
      slot4_refill <= refill_begin || (refill_continue && refills_now == 2'd2);
      slot8_refill <= refill_begin;
      slot8_current <= refill_continue;
    end
  end

  // Start the Farrow in phases 0, 4 and 8
  logic start_current;
  logic start_refill;
  logic refill_last;

  assign start_current = framed && ((phase == 4'd0 && compute && !refill_continue) ||
                                    (phase == 4'd8 && slot8_current));
  assign start_refill = framed && ((phase == 4'd0 && refill_continue) ||
                                   (phase == 4'd4 && slot4_refill) ||
                                   (phase == 4'd8 && slot8_refill));

  // Step the refill positions and phases back from the state of frame F.
  // Sample F - i is taken in the order i = 2, 3 and so on to REFILLS, and
  // i = 1 comes last, because the replica reads the youngest entries last.
  logic [31:0] step_position;
  logic [31:0] step_phase;
  logic [31:0] first_position;
  logic [31:0] first_phase;
  logic [31:0] next_position;
  logic [31:0] next_phase;
  logic [4:0]  refill_count;
  logic [4:0]  refill_age;

  assign refill_last = refill_count == 5'(REFILLS - 1);

  // Gate the step, the first refill and the next refill separately
  logic step_load;
  logic first_load;
  logic next_begin;
  logic next_load;
  logic step_clk;
  logic first_clk;
  logic next_clk;

  assign step_load = framed && phase == 4'd0 && refill_begin;
  assign first_load = framed && phase == 4'd1 && slot8_refill;
  assign next_begin = framed && phase == 4'd2 && slot8_refill;
  assign next_load = next_begin || (start_refill && !refill_last);

  pcc_clock_gate u_gate_step (
    .clk         (clk_lane),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  pcc_clock_gate u_gate_first (
    .clk         (clk_lane),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  pcc_clock_gate u_gate_next (
    .clk         (clk_lane),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge step_clk) begin
    step_position <= 32'h0001_0000 + state_drift;
    step_phase <= state_freq;
  end

  // Step back from the state for the first refill, from the first refill for
  // the next one, and then from the last. The three loads fall in different
  // cycles, so they share one subtractor each for position and phase.
  logic [31:0] base_position;
  logic [31:0] base_phase;
  logic [31:0] back_position;
  logic [31:0] back_phase;

  always_comb begin
    if (first_load) begin
      base_position = state_position;
      base_phase = state_phase;
    end else if (next_begin) begin
      base_position = first_position;
      base_phase = first_phase;
    end else begin
      base_position = next_position;
      base_phase = next_phase;
    end
  end

  assign back_position = base_position - step_position;
  assign back_phase = base_phase - step_phase;

  always_ff @(posedge first_clk) begin
    first_position <= back_position;
    first_phase <= back_phase;
  end

  always_ff @(posedge next_clk) begin
    next_position <= back_position;
    next_phase <= back_phase;
  end

  // Count refills and frames since the refill began
  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      refill_count <= 5'd0;
      refill_age <= 5'd0;
    end else if (framed && phase == 4'd0 && refill_begin) begin
      refill_count <= 5'd0;
      refill_age <= 5'd0;
    end else begin
      if (start_refill) begin
        refill_count <= refill_count + 5'd1;
      end
      if (frame_start && refill_age != 5'd31) begin
        refill_age <= refill_age + 5'd1;
      end
    end
  end

  // Select the start's position, angle and delay entry.
  // The entry counts in the delay line of the starting frame, where the
  // frame's own sample is at -1 and sample F - i at age + i - 1.
  logic [31:0]       farrow_position;
  logic [9:0]        start_angle;
  logic signed [6:0] start_index;

  always_comb begin
    if (start_refill && refill_last) begin
      farrow_position = first_position;
      start_angle = first_phase[31:22];
      start_index = 7'(refill_age);
    end else if (start_refill) begin
      farrow_position = next_position;
      start_angle = next_phase[31:22];
      start_index = 7'(refill_age) + 7'(refill_count) + 7'sd1;
    end else begin
      farrow_position = state_position;
      start_angle = state_phase[31:22];
      start_index = -7'sd1;
    end
  end

  // Queue each start's angle and delay entry.
  // Starts are four cycles apart and the Farrow and rotator take at most 13
  // cycles, so four entries suffice.
  logic [9:0]        queue_angle [4];
  logic signed [6:0] queue_index [4];
  logic              queue_parity [4];
  logic [2:0]        queue_put;
  logic [2:0]        queue_turn;
  logic [2:0]        queue_take;
  logic              farrow_start;
  logic              farrow_next;
  logic              farrow_valid;
  logic [23:0]       farrow_data;
  logic              rotator_valid;
  logic [23:0]       rotator_data;

  assign farrow_start = start_current | start_refill;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      queue_put <= 3'd0;
      queue_turn <= 3'd0;
      queue_take <= 3'd0;
    end else begin
      if (farrow_start) begin
        queue_put <= queue_put + 3'd1;
      end
      if (farrow_valid) begin
        queue_turn <= queue_turn + 3'd1;
      end
      if (rotator_valid) begin
        queue_take <= queue_take + 3'd1;
      end
    end
  end

  // Gate each queue slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_queue
    logic              queue_load;
    logic              queue_clk;
    logic [9:0]        angle;
    logic signed [6:0] index;
    logic              frame_parity;

    assign queue_load = farrow_start && queue_put[1:0] == 2'(slot);
    assign queue_angle[slot] = angle;
    assign queue_index[slot] = index;
    assign queue_parity[slot] = frame_parity;

    pcc_clock_gate u_gate_queue (
      .clk         (clk_lane),
      .enable      (queue_load),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      angle <= start_angle;
      index <= start_index;
      frame_parity <= parity;
    end
  end

  // Register the delay entry of the next rotator output.
  // The filter decodes its delay-line gate enables from this register, so
  // the entry is taken a cycle before the write. An output arrives 13 cycles
  // after its start, in phase 1, 5 or 9, so no frame start or shift falls
  // between, and the queue already points at its slot.
  logic signed [6:0] next_index;
  logic signed [6:0] write_index;

  // Deepen the entry by one if a frame has started since
  assign next_index = queue_index[queue_take[1:0]] +
                      ((queue_parity[queue_take[1:0]] != parity) ? 7'sd1 : 7'sd0);

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else begin
      write_index <= next_index;
    end
  end

  // Window, resampler and rotator
  logic        window_read;
  logic [WINDOW_BITS-1:0] window_address;
  logic [31:0] window_data;

  pcc_refwin u_refwin (
    .clk_ref   (clk_ref),
    .rst_ref_n (rst_ref_n),
    .ref_data  (ref_data),
    .ref_addr  (ref_addr),
    .ref_valid (ref_valid),
    .scan_en   (scan_en),
    .clk_lane  (clk_lane),
    .rd_en     (window_read),
    .rd_addr   (window_address),
    .rd_data   (window_data)
  );

  pcc_farrow u_farrow (
    .clk      (clk_lane),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (farrow_start),
    .position (farrow_position),
    .rd_en    (window_read),
    .rd_addr  (window_address),
    .rd_data  (window_data),
    .y_next   (farrow_next),
    .y_valid  (farrow_valid),
    .y_data   (farrow_data)
  );

  pcc_rotator u_rotator (
    .clk       (clk_lane),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_next   (farrow_next),
    .in_valid  (farrow_valid),
    .in_data   (farrow_data),
    .angle     (queue_angle[queue_turn[1:0]]),
    .out_valid (rotator_valid),
    .out_data  (rotator_data)
  );

  // Replica filter and subtractor
  logic               calculate;
  logic signed [35:0] replica_i;
  logic signed [35:0] replica_q;
  logic [23:0]        tap_early;
  logic [23:0]        tap_prompt;
  logic [23:0]        tap_late;
  logic [35:0]        tap_coef;
  logic               updating;
  logic [23:0]        difference;
  logic [23:0]        residual;
  logic signed [12:0] residual_sum;
  logic signed [12:0] residual_difference;
  logic               residual_valid;

  assign calculate = framed && phase == 4'd3;

  pcc_lms u_lms (
    .clk                 (clk_lane),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (phase),
    .shift               (frame_edge),
    .sample_valid        (rotator_valid),
    .sample_data         (rotator_data),
    .sample_index        (write_index),
    .main_tap            (main_tap),
    .mu                  (step_size),
    .residual            (residual),
    .residual_sum        (residual_sum),
    .residual_difference (residual_difference),
    .residual_valid      (residual_valid),
    .replica_i           (replica_i),
    .replica_q           (replica_q),
    .corr_early          (tap_early),
    .corr_prompt         (tap_prompt),
    .corr_late           (tap_late),
    .corr_coef           (tap_coef),
    .updating            (updating)
  );

  // sat12 clipped the residual, stored with it in the snapshot
  logic out_sat;

  pcc_subtract u_subtract (
    .clk                 (clk_lane),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .calculate           (calculate),
    .sample_valid        (stage3_valid),
    .sample              (stage3_data),
    .replica_i           (replica_i),
    .replica_q           (replica_q),
    .difference          (difference),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .out_sat             (out_sat),
    .residual            (residual),
    .residual_sum        (residual_sum),
    .residual_difference (residual_difference),
    .residual_valid      (residual_valid)
  );

  // Drive the correlator outputs with out_valid
  logic corr_load;
  logic corr_clk;

  assign corr_load = calculate && stage3_valid;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= corr_load;
    end
  end

  // Clock the outputs only to load them and to clear them a cycle later.
  // Between the two they already hold zero.
  pcc_clock_gate u_gate_correlator (
    .clk         (clk_lane),
    .enable      (corr_load || corr_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_residual <= '0;
      corr_early <= '0;
      corr_prompt <= '0;
      corr_late <= '0;
      corr_coef <= '0;
    end else begin
      corr_residual <= corr_load ? difference : '0;
      corr_early <= corr_load ? tap_early : '0;
      corr_prompt <= corr_load ? tap_prompt : '0;
      corr_late <= corr_load ? tap_late : '0;
      corr_coef <= corr_load ? tap_coef : '0;
    end
  end

  // Residual snapshots
  logic snapshot_idle;

  pcc_snapshot u_snapshot (
    .clk      (clk_lane),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .arm      (snap_arm),
    .res_valid (out_valid),
    .res_data (out_data),
    .res_sat  (out_sat),
    .req      (snap_req),
    .addr     (snap_addr),
    .rdata    (snap_rdata),
    .ack      (snap_ack),
    .busy     (stat_snap_busy),
    .done     (stat_snap_done),
    .idle     (snapshot_idle)
  );

  // Report idle only in a frame without run.
  // By then the history has been dropped, so a lane whose clock stops always
  // refills on restart.
  logic busy;

  assign busy = run | hold_valid | stage1_held | stage2_valid | stage3_valid |
                out_valid | residual_valid | updating | (queue_put != queue_take) |
                ~snapshot_idle;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      stat_idle <= 1'b1;
    end else begin
      stat_idle <= ~busy;
    end
  end

endmodule
