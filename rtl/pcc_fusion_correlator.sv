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
  input  logic        weight_load,
  input  logic [7:0]  next_weight,
  output logic [22:0] weighted_term,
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

  logic               contributes;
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

  logic [7:0] weight;
  logic       weight_enable;
  logic       weight_clk;

  // Take the lane's SNR weight when the power unit commits a new one
  assign weight_enable = in_reset || weight_load;

  pcc_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (weight_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= next_weight;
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

  // Both multipliers work from phase 5 to phase 2: B_Q in 5, B_I in 6, tP in
  // 7, A_I in 8, A_Q in 9, tT in 10, the weighted tP in 11, PE in 0, PX in 1
  // and the weighted tT in 2. The second multiplier rests while the first
  // weights a term.
  logic left_residual;
  logic left_residual_swapped;
  logic left_prompt;
  logic left_scaled;
  logic left_scaled_half;
  logic left_weight;
  logic right_prompt;
  logic right_coef;
  logic right_difference;
  logic right_residual;
  logic right_term;
  logic subtract_second;
  logic add_residual_window;
  logic add_reference_window;

  // Decode the selects a cycle ahead, one flop for each, so that every
  // operand is a single AND-OR of its sources. The weight is taken for a
  // contributing sample only, whose flag holds from phase 5 to phase 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_residual <= 1'b0;
      left_residual_swapped <= 1'b0;
      left_prompt <= 1'b0;
      left_scaled <= 1'b0;
      left_scaled_half <= 1'b0;
      left_weight <= 1'b0;
      right_prompt <= 1'b0;
      right_coef <= 1'b0;
      right_difference <= 1'b0;
      right_residual <= 1'b0;
      right_term <= 1'b0;
      subtract_second <= 1'b0;
      add_residual_window <= 1'b0;
      add_reference_window <= 1'b0;
    end else begin
      left_residual <= (phase == 4'd5) || (phase == 4'd7) || (phase == 4'd11);
      left_residual_swapped <= (phase == 4'd4) || (phase == 4'd8);
      left_prompt <= (phase == 4'd0);
      left_scaled <= (phase == 4'd6);
      left_scaled_half <= (phase == 4'd9);
      left_weight <= ((phase == 4'd10) || (phase == 4'd1)) && contributes;
      right_prompt <= (phase == 4'd4) || (phase == 4'd5) || (phase == 4'd0);
      right_coef <= (phase == 4'd6) || (phase == 4'd9);
      right_difference <= (phase == 4'd7) || (phase == 4'd8);
      right_residual <= (phase == 4'd11);
      right_term <= (phase == 4'd10) || (phase == 4'd1);
      subtract_second <= (phase == 4'd4) || (phase == 4'd6) || (phase == 4'd8);
      add_residual_window <= (phase == 4'd11);
      add_reference_window <= (phase == 4'd0);
    end
  end

  logic signed [30:0] product_sum;
  logic signed [13:0] scaled_sum;
  logic signed [14:0] term;

  logic signed [13:0] left0;
  logic signed [17:0] right0;
  logic signed [13:0] left1;
  logic signed [17:0] right1;

  // Select the operands. In phase 7 the scaled sums are B'_Q (held) and B'_I
  // (the product sum), in phase 10 A'_I (held) and A'_Q, one bit lower.
  assign left0 = ({14{left_residual}} & 14'(residual_i))
               | ({14{left_residual_swapped}} & 14'(residual_q))
               | ({14{left_prompt}} & 14'(prompt_i))
               | ({14{left_scaled}} & scaled_sum)
               | ({14{left_scaled_half}} & 14'(signed'(scaled_sum[13:1])))
               | ({14{left_weight}} & 14'(weight));
  assign right0 = ({18{right_prompt}} & 18'(prompt_i))
                | ({18{right_coef}} & coef_i)
                | ({18{right_difference}} & 18'(difference_i))
                | ({18{right_residual}} & 18'(residual_i))
                | ({18{right_term}} & 18'(term));
  assign left1 = ({14{left_residual}} & 14'(residual_q))
               | ({14{left_residual_swapped}} & 14'(residual_i))
               | ({14{left_prompt}} & 14'(prompt_q))
               | ({14{left_scaled}} & product_sum[24:11])
               | ({14{left_scaled_half}} & 14'(signed'(product_sum[24:12])));
  assign right1 = ({18{right_prompt}} & 18'(prompt_q))
                | ({18{right_coef}} & coef_q)
                | ({18{right_difference}} & 18'(difference_q))
                | ({18{right_residual}} & 18'(residual_q));

  logic [6:0]  window_count;
  logic [30:0] window_sum;

  // Start each window of 128 samples from zero
  assign window_sum = (window_count == 7'd0) ? 31'd0
                    : ({31{add_residual_window}} & residual_power) | ({31{add_reference_window}} & reference_power);

  // Recode both left operands in radix 4, seven digits each. A digit of the
  // second multiplier changes sign to subtract its product, so that no
  // product is negated as a whole. Each row is held to 20 bits by inverting
  // its sign bit, and RowOffset restores the sign extensions of all fourteen
  // rows.
  localparam logic [30:0] RowOffset = 31'(-(64'd2 * 64'd5461) << 19);

  logic [30:0] rows [14];
  logic [30:0] first_carries;
  logic [30:0] second_carries;

  always_comb begin
    first_carries = '0;
    second_carries = '0;
    for (int row_index = 0; row_index < 14; row_index++) begin
      logic [13:0] left;
      logic [17:0] right;
      logic [2:0]  digit;
      logic        negative;
      logic [19:0] magnitude;
      logic [19:0] row;
      int          position;
      position = row_index % 7;
      left = (row_index < 7) ? left0 : left1;
      right = (row_index < 7) ? right0 : right1;
      digit = {left[2*position+1], left[2*position], (position == 0) ? 1'b0 : left[2*position-1]};
      case (digit)
        3'b000, 3'b111: magnitude = '0;
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 20'(signed'(right));
        default: magnitude = 20'(signed'(right)) << 1;
      endcase
      negative = (digit[2] && !(digit[1] && digit[0])) ^ ((row_index >= 7) && subtract_second);
      row = negative ? ~magnitude : magnitude;
      rows[row_index] = 31'({~row[19], row[18:0]}) << (2*position);
      if (row_index < 7) begin
        first_carries[2*position] = negative;
      end else begin
        second_carries[2*position] = negative;
      end
    end
  end

  logic [30:0] tree_sum;

  // Add or subtract the two products, and add the window power, in one tree
  assign tree_sum = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6]
                  + rows[7] + rows[8] + rows[9] + rows[10] + rows[11] + rows[12] + rows[13]
                  + first_carries + second_carries + RowOffset + window_sum;

  logic product_sum_enable;
  logic product_sum_clk;

  // Hold the weighted tP through phase 1 for the sum over lanes. PE goes
  // from the tree to its accumulator in phase 0 instead.
  assign product_sum_enable = in_reset || (phase != 4'd0);

  pcc_clock_gate u_gate_product_sum (
    .clk         (clk),
    .enable      (product_sum_enable),
    .test_enable (scan_en),
    .gated_clk   (product_sum_clk)
  );

  always_ff @(posedge product_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= '0;
    end else begin
      product_sum <= tree_sum;
    end
  end

  logic scaled_enable;
  logic scaled_clk;

  // Hold B_Q from phase 6 and A_I from phase 9, scaled by 2^-11
  assign scaled_enable = in_reset || (phase == 4'd6) || (phase == 4'd9);

  pcc_clock_gate u_gate_scaled (
    .clk         (clk),
    .enable      (scaled_enable),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_sum <= '0;
    end else begin
      scaled_sum <= product_sum[24:11];
    end
  end

  logic term_enable;
  logic term_clk;

  // Hold tP from phase 8 to its weighting in 11, then tT from 11 to 2
  assign term_enable = in_reset || (phase == 4'd8) || (phase == 4'd11);

  pcc_clock_gate u_gate_term (
    .clk         (clk),
    .enable      (term_enable),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
    end else begin
      term <= product_sum[30:16];
    end
  end

  // The weighted tP stands in phases 0 and 1, the weighted tT in phase 3
  assign weighted_term = product_sum[22:0];

  assign window_complete = (phase == 4'd0) & contributes & (window_count == 7'd127);

  logic residual_power_enable;
  logic residual_power_clk;
  logic reference_power_enable;
  logic reference_power_clk;

  // Take PE of a contributing sample from the tree in phase 0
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
      residual_power <= tree_sum;
    end
  end

  // Take PX from the tree and count the sample in phase 1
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
      reference_power <= tree_sum;
      window_count <= window_count + 7'd1;
    end
  end

endmodule
