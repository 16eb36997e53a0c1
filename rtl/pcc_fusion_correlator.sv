// Fusion correlator of one lane

module pcc_fusion_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  phase,
  input  logic        corr_valid,
  input  logic        lane_run,
  input  logic [23:0] corr_residual,
  input  logic [23:0] corr_early,
  input  logic [23:0] corr_prompt,
  input  logic [23:0] corr_late,
  input  logic [35:0] corr_coef,
  output logic        contributes,
  output logic [14:0] timing_term,
  output logic [14:0] phase_term,
  output logic [30:0] residual_power,
  output logic [30:0] reference_power,
  output logic        window_complete
);

  logic signed [12:0] early_minus_late_i;
  logic signed [12:0] early_minus_late_q;

  // Form early minus late ahead of the spine input register
  assign early_minus_late_i = 13'(signed'(corr_early[23:12])) - 13'(signed'(corr_late[23:12]));
  assign early_minus_late_q = 13'(signed'(corr_early[11:0])) - 13'(signed'(corr_late[11:0]));

  logic in_reset;

  // Open every gate while reset is asserted. A simulation that starts in
  // reset gives the asynchronous reset no edge, and a bank behind a closed
  // gate would keep its start value.
  assign in_reset = !rst_n;

  logic [23:0]        residual;
  logic [23:0]        prompt;
  logic [35:0]        coef;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;

  logic spine_enable;
  logic spine_clk;

  // Gate the spine input register, loaded at the end of phase 4
  assign spine_enable = in_reset || (phase == 4'd4);

  pcc_clock_gate u_gate_spine (
    .clk         (clk),
    .enable      (spine_enable),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      contributes <= 1'b0;
      residual <= '0;
      prompt <= '0;
      coef <= '0;
      difference_i <= '0;
      difference_q <= '0;
    end else begin
      contributes <= corr_valid & lane_run;
      residual <= corr_residual;
      prompt <= corr_prompt;
      coef <= corr_coef;
      difference_i <= early_minus_late_i;
      difference_q <= early_minus_late_q;
    end
  end

  logic signed [11:0] residual_i;
  logic signed [11:0] residual_q;
  logic signed [11:0] prompt_i;
  logic signed [11:0] prompt_q;
  logic signed [17:0] coef_i;
  logic signed [17:0] coef_q;

  assign residual_i = residual[23:12];
  assign residual_q = residual[11:0];
  assign prompt_i = prompt[23:12];
  assign prompt_q = prompt[11:0];
  assign coef_i = coef[35:18];
  assign coef_q = coef[17:0];

  logic select_prompt;
  logic select_difference;
  logic select_swap;
  logic select_prompt_cross;
  logic select_timing_cross;
  logic select_residual_square;
  logic select_prompt_square;
  logic subtract;

  // Decode the operand selects one cycle ahead, to keep the decode off the multiplier paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_prompt <= 1'b0;
      select_difference <= 1'b0;
      select_swap <= 1'b0;
      select_prompt_cross <= 1'b0;
      select_timing_cross <= 1'b0;
      select_residual_square <= 1'b0;
      select_prompt_square <= 1'b0;
      subtract <= 1'b0;
    end else begin
      select_prompt <= (phase == 4'd4) || (phase == 4'd5);
      select_difference <= (phase == 4'd6) || (phase == 4'd7);
      select_swap <= (phase == 4'd5) || (phase == 4'd7);
      select_prompt_cross <= (phase == 4'd8);
      select_timing_cross <= (phase == 4'd9);
      select_residual_square <= (phase == 4'd10);
      select_prompt_square <= (phase == 4'd11);
      subtract <= (phase == 4'd6) || (phase == 4'd8) || (phase == 4'd9);
    end
  end

  logic signed [13:0] cross_newest;
  logic signed [13:0] cross_middle;
  logic signed [13:0] cross_oldest;

  logic signed [13:0] left0;
  logic signed [17:0] right0;
  logic signed [13:0] left1;
  logic signed [17:0] right1;

  // Select the operands of both multipliers: B in phases 5 and 6, A in 7
  // and 8, tP in 9, tT in 10, PE in 11 and PX in 0
  always_comb begin
    left0 = '0;
    right0 = '0;
    left1 = '0;
    right1 = '0;
    if (select_prompt || select_difference) begin
      left0 = select_swap ? 14'(residual_q) : 14'(residual_i);
      left1 = select_swap ? 14'(residual_i) : 14'(residual_q);
    end
    if (select_prompt) begin
      right0 = 18'(prompt_i);
      right1 = 18'(prompt_q);
    end
    if (select_difference) begin
      right0 = 18'(difference_i);
      right1 = 18'(difference_q);
    end
    if (select_prompt_cross) begin
      left0 = cross_middle;
      left1 = cross_oldest;
    end
    if (select_timing_cross) begin
      left0 = 14'(signed'(cross_middle[13:1]));
      left1 = 14'(signed'(cross_newest[13:1]));
    end
    if (select_prompt_cross || select_timing_cross) begin
      right0 = coef_i;
      right1 = coef_q;
    end
    if (select_residual_square) begin
      left0 = 14'(residual_i);
      right0 = 18'(residual_i);
      left1 = 14'(residual_q);
      right1 = 18'(residual_q);
    end
    if (select_prompt_square) begin
      left0 = 14'(prompt_i);
      right0 = 18'(prompt_i);
      left1 = 14'(prompt_q);
      right1 = 18'(prompt_q);
    end
  end

  // Multiply, one product a cycle in each multiplier
  logic signed [30:0] product0;
  logic signed [30:0] product1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0 <= '0;
      product1 <= '0;
    end else begin
      product0 <= left0 * right0;
      product1 <= left1 * right1;
    end
  end

  logic signed [30:0] combined;

  // Add or subtract the two products in one adder
  assign combined = product0 + (subtract ? ~product1 : product1) + 31'(subtract);

  // Keep the last three sums scaled by 2^-11. In phase 9 the middle and oldest
  // hold B'_Q and B'_I, in phase 10 the newest and middle hold A'_Q and A'_I
  // in their upper 13 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_newest <= '0;
      cross_middle <= '0;
      cross_oldest <= '0;
    end else begin
      cross_newest <= combined[24:11];
      cross_middle <= cross_newest;
      cross_oldest <= cross_middle;
    end
  end

  logic phase_term_enable;
  logic phase_term_clk;
  logic timing_term_enable;
  logic timing_term_clk;

  // Take tP in phase 10
  assign phase_term_enable = in_reset || (phase == 4'd10);

  pcc_clock_gate u_gate_phase_term (
    .clk         (clk),
    .enable      (phase_term_enable),
    .test_enable (scan_en),
    .gated_clk   (phase_term_clk)
  );

  always_ff @(posedge phase_term_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_term <= '0;
    end else begin
      phase_term <= combined[30:16];
    end
  end

  // Take tT in phase 11
  assign timing_term_enable = in_reset || (phase == 4'd11);

  pcc_clock_gate u_gate_timing_term (
    .clk         (clk),
    .enable      (timing_term_enable),
    .test_enable (scan_en),
    .gated_clk   (timing_term_clk)
  );

  always_ff @(posedge timing_term_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_term <= '0;
    end else begin
      timing_term <= combined[30:16];
    end
  end

  logic [6:0]  window_count;
  logic [30:0] window_sum;
  logic [30:0] power_sum;

  assign window_complete = (phase == 4'd0) & contributes & (window_count == 7'd127);

  // Accumulate the window powers of contributing samples, PE in phase 0 and
  // PX in phase 1, in one adder
  always_comb begin
    window_sum = select_prompt_square ? residual_power : reference_power;
    if (window_count == 7'd0) begin
      window_sum = '0;
    end
  end

  assign power_sum = window_sum + 31'(combined[23:0]);

  logic residual_power_enable;
  logic residual_power_clk;
  logic reference_power_enable;
  logic reference_power_clk;

  // Take PE of a contributing sample in phase 0
  assign residual_power_enable = in_reset || (contributes && (phase == 4'd0));

  pcc_clock_gate u_gate_residual_power (
    .clk         (clk),
    .enable      (residual_power_enable),
    .test_enable (scan_en),
    .gated_clk   (residual_power_clk)
  );

  always_ff @(posedge residual_power_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_power <= '0;
    end else begin
      residual_power <= power_sum;
    end
  end

  // Take PX and count the sample in phase 1
  assign reference_power_enable = in_reset || (contributes && (phase == 4'd1));

  pcc_clock_gate u_gate_reference_power (
    .clk         (clk),
    .enable      (reference_power_enable),
    .test_enable (scan_en),
    .gated_clk   (reference_power_clk)
  );

  always_ff @(posedge reference_power_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_power <= '0;
      window_count <= '0;
    end else begin
      reference_power <= power_sum;
      window_count <= window_count + 7'd1;
    end
  end

endmodule
