// Common delay and Doppler loop

module pcc_fusion_loop
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  phase,
  input  logic [31:0] frame_count,
  input  logic [17:0] error,
  input  logic [15:0] slot_count,
  input  logic        ref_locked,
  input  logic        ref_full,
  input  logic        ref_first,
  input  logic        cfg_enable,
  input  logic [31:0] cfg_lag,
  input  logic [31:0] cfg_drift0,
  input  logic [31:0] cfg_freq0,
  input  logic [31:0] cfg_gain_t,
  input  logic [31:0] cfg_gain_p,
  output logic [31:0] loop_position,
  output logic [31:0] loop_drift,
  output logic [31:0] loop_phase,
  output logic [31:0] loop_freq,
  output logic        loop_valid,
  output logic        stat_running,
  output logic        stat_window_ok,
  output logic        stat_window_error,
  output logic [31:0] stat_seed,
  output logic [31:0] stat_seed_frame,
  output logic [31:0] stat_position,
  output logic [31:0] stat_phase
);

  logic        running;
  logic [1:0]  seed_age;
  logic [31:0] position;
  logic [31:0] drift;
  logic [31:0] nco_phase;
  logic [31:0] nco_freq;

  logic signed [15:0] gain;

  // Take the gain of the next cycle: KI_P in phase 2, KP_P in 3, KI_T in 4
  // and KP_T in 5. It stays 0 until the errors count, from the fourth frame
  // after the seed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      gain <= '0;
      if (seed_age == 2'd3) begin
        case (phase)
          4'd1: gain <= cfg_gain_p[31:16];
          4'd2: gain <= cfg_gain_p[15:0];
          4'd3: gain <= cfg_gain_t[31:16];
          4'd4: gain <= cfg_gain_t[15:0];
          default: ;
        endcase
      end
    end
  end

  // Multiply and keep the part above 2^16
  logic signed [17:0] correction;
  logic [31:0]        correction_wide;

  assign correction_wide = 32'(correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= 18'((34'(gain) * 34'(signed'(error))) >>> 16);
    end
  end

  logic [15:0] sampled_slot;
  logic        sampled_full;
  logic        sampled_first;
  logic        seed_frame_pending;
  logic [31:0] addend_a;
  logic [31:0] addend_b;
  logic [31:0] addend_c;
  logic [31:0] state_sum;

  // Share one adder between the state updates and the seed
  always_comb begin
    addend_a = '0;
    addend_b = '0;
    addend_c = correction_wide;
    case (phase)
      4'd3: addend_a = nco_freq;
      4'd4: begin
        addend_a = nco_phase;
        addend_b = nco_freq;
      end
      4'd5: addend_a = drift;
      4'd6: begin
        addend_a = {position[31:16] + 16'd1, position[15:0]};
        addend_b = drift;
      end
      4'd8: begin
        addend_a = {slot_count, 16'h0000};
        addend_b = ~cfg_lag;
        addend_c = 32'd1;
      end
      default: ;
    endcase
  end

  assign state_sum = addend_a + addend_b + addend_c;

  logic locked_prev;
  logic lock_fell;
  logic lock_held;

  // Keep a fall of the lock until the next phase 8. The lock can fall and
  // return between two phase-8 samples, and S restarts at 0 meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_prev <= 1'b0;
      lock_fell <= 1'b0;
    end else begin
      locked_prev <= ref_locked;
      if (phase == 4'd8) begin
        lock_fell <= 1'b0;
      end else if (locked_prev && !ref_locked) begin
        lock_fell <= 1'b1;
      end
    end
  end

  assign lock_held = ref_locked && !lock_fell;

  logic seed_load;

  // Seed the state in phase 8 of the frame in which the loop starts
  assign seed_load = (phase == 4'd8) && cfg_enable && lock_held && !running;

  // Start and stop the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      seed_age <= '0;
      seed_frame_pending <= 1'b0;
    end else begin
      case (phase)
        4'd0: begin
          seed_frame_pending <= 1'b0;
        end
        4'd8: begin
          if (cfg_enable && lock_held) begin
            running <= 1'b1;
            if (!running) begin
              seed_age <= '0;
              seed_frame_pending <= 1'b1;
            end else if (seed_age != 2'd3) begin
              seed_age <= seed_age + 2'd1;
            end
          end else begin
            running <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  logic in_reset;

  // Open every gate while reset is asserted. A simulation that starts in
  // reset gives the asynchronous reset no edge, and a bank behind a closed
  // gate would keep its start value.
  assign in_reset = !rst_n;

  logic nco_freq_enable;
  logic nco_freq_clk;
  logic nco_phase_enable;
  logic nco_phase_clk;
  logic drift_enable;
  logic drift_clk;
  logic position_enable;
  logic position_clk;

  // Update the frequency in phase 3
  assign nco_freq_enable = in_reset || ((phase == 4'd3) && running) || seed_load;

  pcc_clock_gate u_gate_nco_freq (
    .clk         (clk),
    .enable      (nco_freq_enable),
    .test_enable (scan_en),
    .gated_clk   (nco_freq_clk)
  );

  always_ff @(posedge nco_freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq <= '0;
    end else begin
      nco_freq <= seed_load ? cfg_freq0 : state_sum;
    end
  end

  // Update the phase in phase 4
  assign nco_phase_enable = in_reset || ((phase == 4'd4) && running) || seed_load;

  pcc_clock_gate u_gate_nco_phase (
    .clk         (clk),
    .enable      (nco_phase_enable),
    .test_enable (scan_en),
    .gated_clk   (nco_phase_clk)
  );

  always_ff @(posedge nco_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= '0;
    end else begin
      nco_phase <= seed_load ? 32'd0 : state_sum;
    end
  end

  // Update the drift in phase 5
  assign drift_enable = in_reset || ((phase == 4'd5) && running) || seed_load;

  pcc_clock_gate u_gate_drift (
    .clk         (clk),
    .enable      (drift_enable),
    .test_enable (scan_en),
    .gated_clk   (drift_clk)
  );

  always_ff @(posedge drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift <= '0;
    end else begin
      drift <= seed_load ? cfg_drift0 : state_sum;
    end
  end

  // Update the position in phase 6, or take the seed from the adder
  assign position_enable = in_reset || ((phase == 4'd6) && running) || seed_load;

  pcc_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= state_sum;
    end
  end

  logic stat_seed_enable;
  logic stat_seed_clk;

  // Keep the seed readable
  assign stat_seed_enable = in_reset || seed_load;

  pcc_clock_gate u_gate_stat_seed (
    .clk         (clk),
    .enable      (stat_seed_enable),
    .test_enable (scan_en),
    .gated_clk   (stat_seed_clk)
  );

  always_ff @(posedge stat_seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_seed <= '0;
    end else begin
      stat_seed <= state_sum;
    end
  end

  logic sample_enable;
  logic sample_clk;

  // Sample the slot count and its flags in phase 8
  assign sample_enable = in_reset || (phase == 4'd8);

  pcc_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_slot <= '0;
      sampled_full <= 1'b0;
      sampled_first <= 1'b0;
    end else begin
      sampled_slot <= slot_count;
      sampled_full <= ref_full;
      sampled_first <= ref_first;
    end
  end

  logic seed_frame_enable;
  logic seed_frame_clk;

  // Record the number of the seed frame
  assign seed_frame_enable = in_reset || ((phase == 4'd0) && seed_frame_pending);

  pcc_clock_gate u_gate_seed_frame (
    .clk         (clk),
    .enable      (seed_frame_enable),
    .test_enable (scan_en),
    .gated_clk   (seed_frame_clk)
  );

  always_ff @(posedge seed_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_seed_frame <= '0;
    end else begin
      stat_seed_frame <= frame_count;
    end
  end

  logic [15:0] integer_position;
  logic [15:0] slot_lead;
  logic [15:0] lead_margin;
  logic [15:0] lag_margin;
  logic [15:0] written_margin;
  logic        window_pass;

  // Check that the read span lies in written words
  assign integer_position = position[31:16];
  assign slot_lead = sampled_slot - integer_position;
  assign lead_margin = slot_lead - 16'd2;
  assign lag_margin = slot_lead + 16'(TAPS + 3);
  assign written_margin = integer_position - 16'(TAPS + 3) - {15'd0, sampled_first};
  assign window_pass = ($signed(lead_margin) >= 16'sd2)
                     && ($signed(lag_margin) <= $signed(16'(WINDOW_WORDS - 3)))
                     && (sampled_full || ($signed(written_margin) >= 16'sd0));

  logic seeded;
  logic broadcast_freq_enable;
  logic broadcast_freq_clk;
  logic broadcast_phase_enable;
  logic broadcast_phase_clk;
  logic broadcast_drift_enable;
  logic broadcast_drift_clk;
  logic broadcast_position_enable;
  logic broadcast_position_clk;

  // Broadcast each state two cycles after it changes, as two register stages
  // along the spine would, with one register loaded two cycles after the
  // state's own update: phases 5 to 8 while the loop runs, and phase 10
  // after a seed. The lanes take the state in phase 11.
  assign seeded = (phase == 4'd10) && seed_frame_pending;
  assign broadcast_freq_enable = in_reset || ((phase == 4'd5) && running) || seeded;
  assign broadcast_phase_enable = in_reset || ((phase == 4'd6) && running) || seeded;
  assign broadcast_drift_enable = in_reset || ((phase == 4'd7) && running) || seeded;
  assign broadcast_position_enable = in_reset || ((phase == 4'd8) && running) || seeded;

  pcc_clock_gate u_gate_broadcast_freq (
    .clk         (clk),
    .enable      (broadcast_freq_enable),
    .test_enable (scan_en),
    .gated_clk   (broadcast_freq_clk)
  );

  always_ff @(posedge broadcast_freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_freq <= '0;
    end else begin
      loop_freq <= nco_freq;
    end
  end

  pcc_clock_gate u_gate_broadcast_phase (
    .clk         (clk),
    .enable      (broadcast_phase_enable),
    .test_enable (scan_en),
    .gated_clk   (broadcast_phase_clk)
  );

  always_ff @(posedge broadcast_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_phase <= '0;
    end else begin
      loop_phase <= nco_phase;
    end
  end

  pcc_clock_gate u_gate_broadcast_drift (
    .clk         (clk),
    .enable      (broadcast_drift_enable),
    .test_enable (scan_en),
    .gated_clk   (broadcast_drift_clk)
  );

  always_ff @(posedge broadcast_drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_drift <= '0;
    end else begin
      loop_drift <= drift;
    end
  end

  pcc_clock_gate u_gate_broadcast_position (
    .clk         (clk),
    .enable      (broadcast_position_enable),
    .test_enable (scan_en),
    .gated_clk   (broadcast_position_clk)
  );

  always_ff @(posedge broadcast_position_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_position <= '0;
    end else begin
      loop_position <= position;
    end
  end

  logic stage_valid;
  logic window_ok;

  // Delay the valid flag by two cycles, since the window check may change in
  // any phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      loop_valid <= 1'b0;
    end else begin
      stage_valid <= running && window_pass;
      loop_valid <= stage_valid;
    end
  end

  // Report the window check of each frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ok <= 1'b0;
      stat_window_error <= 1'b0;
    end else begin
      stat_window_error <= 1'b0;
      if (phase == 4'd9) begin
        window_ok <= running && window_pass;
        stat_window_error <= running && window_ok && !window_pass;
      end
    end
  end

  assign stat_running = running;
  assign stat_window_ok = window_ok;
  assign stat_position = position;
  assign stat_phase = nco_phase;

endmodule
