// LMS replica filter

module pcc_lms
  import pcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         phase,
  input  logic               shift,
  input  logic               sample_valid,
  input  logic [23:0]        sample_data,
  input  logic signed [6:0]  sample_index,
  input  logic [4:0]         main_tap,
  input  logic [4:0]         mu,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]        residual,
  // verilator lint_on UNUSEDSIGNAL
  input  logic signed [12:0] residual_sum,
  input  logic signed [12:0] residual_difference,
  input  logic               residual_valid,
  output logic signed [35:0] replica_i,
  output logic signed [35:0] replica_q,
  output logic [23:0]        corr_early,
  output logic [23:0]        corr_prompt,
  output logic [23:0]        corr_late,
  output logic [35:0]        corr_coef,
  output logic               updating
);

  // One group of MACS taps a cycle
  localparam int GROUPS = FRAME_CYCLES;

  // Groups that hold taps below TAPS
  localparam int LIVE = (TAPS + MACS - 1) / MACS;

  // Update of a group, DELAY phases after its replica read.
  // The update of the first live group can come no earlier than phase 6, when
  // the residual's gradient has passed its stages. Where LIVE leaves room, the
  // update follows the read that closely and the coefficient ring holds
  // LIVE + DELAY - 1 slots, which turn only from the first read to the last
  // update. Otherwise the ring keeps a slot for each group and the update
  // follows by six phases.
  localparam bit SHORT = 2 * LIVE - 7 < GROUPS;
  localparam int DELAY = SHORT ? LIVE - 6 : 6;
  localparam int SLOTS = SHORT ? LIVE + DELAY - 1 : GROUPS;
  localparam int DUE = SLOTS - DELAY;
  localparam int FIRST_TURN = GROUPS - LIVE;
  localparam int LAST_TURN = (GROUPS - 2 + DELAY) % GROUPS;
  localparam int LAST_WRITE = (GROUPS - 1 + DELAY) % GROUPS;

  // Tap that lane j of the replica reads in phase c, newest group last
  function automatic int replica_tap(input int c, input int j);
    return (GROUPS - 1 - c) * MACS + j;
  endfunction

  // Tap that lane j updates in phase w, DELAY phases after its replica read
  function automatic int written_tap(input int w, input int j);
    return ((GROUPS - 1 + DELAY - w) % GROUPS) * MACS + j;
  endfunction

  // Delay entry that lane j reads in phase p for the write three phases later.
  // The line holds one sample newer than the residual's own in phases 3 to 11
  // and two after the next frame start, so the entry is one or two deeper.
  function automatic int update_index(input int p, input int j);
    return written_tap((p + 3) % GROUPS, j) + ((p >= 3) ? 1 : 2);
  endfunction

  // Delay entries that a start can write directly.
  // A frame's own sample lands at entry 0. A refill beginning in frame F
  // follows the lane's frame plan: each frame F + a starts two older samples,
  // or one when the history stands at TAPS - 1, until the history reaches
  // TAPS. Sample F - i, started in frame F + a, lands a frame later at entry
  // a + i. The samples go in the order i = 2, 3 and up, with F - 1 last, so
  // F - 1 lands at a + 1. Every other entry is filled by the shift alone.
  function automatic bit direct_entry(input int k);
    int history;
    int refills;
    int count;
    bit found;
    found = k == 0;
    history = 0;
    count = 0;
    for (int age = 0; age <= TAPS; age++) begin
      if (history < TAPS) begin
        refills = (history == TAPS - 1) ? 1 : 2;
        for (int r = 0; r < refills; r++) begin
          if (history + 1 + refills >= TAPS && r == refills - 1) begin
            found = found || k == age + 1;
          end else begin
            found = found || k == age + count + 2;
          end
          count++;
        end
        history = history + 1 + refills;
      end
    end
    return found;
  endfunction

  // Gate the registers that load only on the shift
  logic shift_clk;

  pcc_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // Delay line, delay[k] holding u[n-k] in the frame of the replica of sample n
  logic [23:0] delay [TAPS+1];

  for (genvar k = 0; k <= TAPS; k++) begin : g_delay
    logic [23:0] entry;

    assign delay[k] = entry;

    if (direct_entry(k)) begin : g_written
      logic hit;
      logic entry_load;
      logic entry_clk;

      assign hit = sample_valid && sample_index == 7'(k);

      pcc_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (k == 0) begin : g_head
        assign entry_load = hit;

        always_ff @(posedge entry_clk) begin
          entry <= sample_data;
        end
      end else begin : g_body
        assign entry_load = hit || shift;

        always_ff @(posedge entry_clk) begin
          entry <= hit ? sample_data : delay[k-1];
        end
      end
    end else begin : g_shifted
      always_ff @(posedge shift_clk) begin
        entry <= delay[k-1];
      end
    end
  end

  // Coefficient ring, turning by one group a cycle.
  // While c reads a live group, slot 0 holds group 11 - c in phase c and slot
  // SLOTS - 1 holds the group read a cycle earlier. Slot DUE holds the group
  // whose update is due. Taps from TAPS up are never written and stay 0.
  logic signed [17:0] ring_i [SLOTS][MACS];
  logic signed [17:0] ring_q [SLOTS][MACS];
  logic signed [17:0] written_i [MACS];
  logic signed [17:0] written_q [MACS];
  logic [MACS-1:0]    write_tap;

  if (SHORT) begin : g_short_ring
    logic turn;
    logic last_write;
    logic turn_clk;
    logic due_clk;

    assign turn = phase >= 4'(FIRST_TURN) || phase <= 4'(LAST_TURN);
    assign last_write = phase == 4'(LAST_WRITE);

    // Gate the ring on its turns, and slot DUE also on the last update, which
    // falls in a phase without a turn and so stays in that slot. Both gates
    // are open in reset, so that the slots reset with their clock too.
    pcc_clock_gate u_gate_turn (
      .clk         (clk),
      .enable      (turn || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (turn_clk)
    );

    pcc_clock_gate u_gate_due (
      .clk         (clk),
      .enable      (turn || last_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (due_clk)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic signed [17:0] slot_i [MACS];
      logic signed [17:0] slot_q [MACS];

      assign ring_i[s] = slot_i;
      assign ring_q[s] = slot_q;

      if (s == DUE) begin : g_due
        always_ff @(posedge due_clk or negedge rst_n) begin
          if (!rst_n) begin
            for (int j = 0; j < MACS; j++) begin
              slot_i[j] <= '0;
              slot_q[j] <= '0;
            end
          end else begin
            for (int j = 0; j < MACS; j++) begin
              if (turn) begin
                slot_i[j] <= ring_i[s+1][j];
                slot_q[j] <= ring_q[s+1][j];
              end else if (write_tap[j]) begin
                slot_i[j] <= written_i[j];
                slot_q[j] <= written_q[j];
              end
            end
          end
        end
      end else begin : g_turning
        always_ff @(posedge turn_clk or negedge rst_n) begin
          if (!rst_n) begin
            for (int j = 0; j < MACS; j++) begin
              slot_i[j] <= '0;
              slot_q[j] <= '0;
            end
          end else begin
            for (int j = 0; j < MACS; j++) begin
              if (s == DUE - 1 && write_tap[j]) begin
                slot_i[j] <= written_i[j];
                slot_q[j] <= written_q[j];
              end else begin
                slot_i[j] <= ring_i[(s + 1) % SLOTS][j];
                slot_q[j] <= ring_q[(s + 1) % SLOTS][j];
              end
            end
          end
        end
      end
    end
  end else begin : g_full_ring
    // The full ring has no enable and turns before the first frame_start too,
    // which is harmless because it holds only zeros until the first update.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < SLOTS; s++) begin
          for (int j = 0; j < MACS; j++) begin
            ring_i[s][j] <= '0;
            ring_q[s][j] <= '0;
          end
        end
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          for (int j = 0; j < MACS; j++) begin
            ring_i[s][j] <= ring_i[(s + 1) % SLOTS][j];
            ring_q[s][j] <= ring_q[(s + 1) % SLOTS][j];
          end
        end
        for (int j = 0; j < MACS; j++) begin
          if (write_tap[j]) begin
            ring_i[DUE-1][j] <= written_i[j];
            ring_q[DUE-1][j] <= written_q[j];
          end
        end
      end
    end
  end

  // Select delay entries by phase
  logic [23:0] replica_pick [MACS];
  logic [23:0] update_pick [MACS];
  logic [5:0]  replica_number [MACS];
  logic [5:0]  early_number [MACS];
  logic [5:0]  late_number [MACS];
  logic        update_live [MACS];

  for (genvar j = 0; j < MACS; j++) begin : g_reader
    logic [23:0] replica_choice [16];
    logic [23:0] update_choice [16];
    logic [5:0]  number_choice [16];
    logic [5:0]  early_choice [16];
    logic [5:0]  late_choice [16];
    logic        live_choice [16];

    for (genvar c = 0; c < 16; c++) begin : g_phase
      if (c < GROUPS && replica_tap(c, j) < TAPS) begin : g_replica
        assign replica_choice[c] = delay[replica_tap(c, j)];
        assign number_choice[c] = 6'(replica_tap(c, j));
      end else begin : g_replica_pad
        assign replica_choice[c] = '0;
        assign number_choice[c] = '1;
      end

      // Main taps whose early and late taps this read is, modulo 64
      assign early_choice[c] = number_choice[c] + 6'd1;
      assign late_choice[c] = number_choice[c] - 6'd1;

      if (c < GROUPS && written_tap((c + 3) % GROUPS, j) < TAPS) begin : g_update
        assign update_choice[c] = delay[update_index(c, j)];
      end else begin : g_update_pad
        assign update_choice[c] = '0;
      end

      if (c < GROUPS && written_tap(c, j) < TAPS) begin : g_live
        assign live_choice[c] = 1'b1;
      end else begin : g_dead
        assign live_choice[c] = 1'b0;
      end
    end

    assign replica_pick[j] = replica_choice[phase];
    assign replica_number[j] = number_choice[phase];
    assign early_number[j] = early_choice[phase];
    assign late_number[j] = late_choice[phase];
    assign update_pick[j] = update_choice[phase];
    assign update_live[j] = live_choice[phase];
  end

  // Register the group's samples with the pre-adds of its products
  logic signed [11:0] replica_u [MACS];
  logic signed [12:0] replica_difference [MACS];
  logic signed [12:0] replica_sum [MACS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < MACS; j++) begin
      replica_u[j] <= replica_pick[j][23:12];
      replica_difference[j] <= 13'($signed(replica_pick[j][11:0])) - 13'($signed(replica_pick[j][23:12]));
      replica_sum[j] <= 13'($signed(replica_pick[j][23:12])) + 13'($signed(replica_pick[j][11:0]));
    end
  end

  // Sum the coefficients beside slot SLOTS - 1.
  // The sum loads from slot 0 every cycle, so it holds the sum of the group
  // read a cycle earlier, as slot SLOTS - 1 does after a turn.
  logic signed [18:0] coef_sum [MACS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < MACS; j++) begin
        coef_sum[j] <= '0;
      end
    end else begin
      for (int j = 0; j < MACS; j++) begin
        coef_sum[j] <= 19'(ring_i[0][j]) + 19'(ring_q[0][j]);
      end
    end
  end

  // Multiply by the coefficients of the group read a cycle earlier, in three
  // products a tap:
  // Y_I = u_I (W_I + W_Q) - W_Q (u_I + u_Q), Y_Q = u_I (W_I + W_Q) + W_I (u_Q - u_I)
  logic signed [30:0] product_common [MACS];
  logic signed [30:0] product_i [MACS];
  logic signed [30:0] product_q [MACS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < MACS; j++) begin
      product_common[j] <= 31'(replica_u[j]) * 31'(coef_sum[j]);
      product_i[j] <= 31'(ring_q[SLOTS-1][j]) * 31'(replica_sum[j]);
      product_q[j] <= 31'(ring_i[SLOTS-1][j]) * 31'(replica_difference[j]);
    end
  end

  // Sum the group's complex products.
  // A tap's product lies within 2^29 in magnitude, so a group of MACS taps
  // fits in 31 + clog2(MACS) bits and the replica in 31 + clog2(TAPS).
  localparam int PARTIAL_WIDTH = 31 + $clog2(MACS);
  localparam int REPLICA_WIDTH = 31 + $clog2(TAPS);

  logic signed [PARTIAL_WIDTH-1:0] group_i;
  logic signed [PARTIAL_WIDTH-1:0] group_q;
  logic signed [PARTIAL_WIDTH-1:0] partial_i;
  logic signed [PARTIAL_WIDTH-1:0] partial_q;

  always_comb begin
    group_i = '0;
    group_q = '0;
    for (int j = 0; j < MACS; j++) begin
      group_i = group_i + PARTIAL_WIDTH'(product_common[j]) - PARTIAL_WIDTH'(product_i[j]);
      group_q = group_q + PARTIAL_WIDTH'(product_common[j]) + PARTIAL_WIDTH'(product_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    partial_i <= group_i;
    partial_q <= group_q;
  end

  // Accumulate from group 11, which arrives in phase 3.
  // The sum of sample n is complete at the end of phase 2 of frame n + 2.
  logic signed [REPLICA_WIDTH-1:0] accumulator_i;
  logic signed [REPLICA_WIDTH-1:0] accumulator_q;

  always_ff @(posedge clk) begin
    if (phase == 4'd3) begin
      accumulator_i <= REPLICA_WIDTH'(partial_i);
      accumulator_q <= REPLICA_WIDTH'(partial_q);
    end else begin
      accumulator_i <= accumulator_i + REPLICA_WIDTH'(partial_i);
      accumulator_q <= accumulator_q + REPLICA_WIDTH'(partial_q);
    end
  end

  assign replica_i = 36'(accumulator_i);
  assign replica_q = 36'(accumulator_q);

  // Catch the correlator taps as the replica reads them.
  // Each read is matched against main_tap itself, with the early and late
  // offsets in the phase tables, so that the catch gates decode their
  // enables without arithmetic. Only one lane matches at a time.
  logic [23:0] catch_early;
  logic [23:0] catch_prompt;
  logic [23:0] catch_late;
  logic [35:0] catch_coef;
  logic [5:0]  tap_prompt;
  logic        late_beyond;
  logic        early_load;
  logic        prompt_load;
  logic        late_load;
  logic [23:0] early_pick;
  logic [23:0] prompt_pick;
  logic [23:0] late_pick;
  logic [35:0] coef_pick;

  assign tap_prompt = {1'b0, main_tap};
  assign late_beyond = phase == 4'd11 && tap_prompt == 6'(TAPS - 1);

  always_comb begin
    early_load = 1'b0;
    prompt_load = 1'b0;
    late_load = 1'b0;
    early_pick = '0;
    prompt_pick = '0;
    late_pick = '0;
    coef_pick = '0;
    for (int j = 0; j < MACS; j++) begin
      if (early_number[j] == tap_prompt) begin
        early_load = 1'b1;
        early_pick = early_pick | replica_pick[j];
      end
      if (replica_number[j] == tap_prompt) begin
        prompt_load = 1'b1;
        prompt_pick = prompt_pick | replica_pick[j];
        coef_pick = coef_pick | {ring_i[0][j], ring_q[0][j]};
      end
      if (late_number[j] == tap_prompt) begin
        late_load = 1'b1;
        late_pick = late_pick | replica_pick[j];
      end
    end

    // Take tap TAPS, which the replica never reads, from the line
    if (late_beyond) begin
      late_load = 1'b1;
      late_pick = delay[TAPS];
    end
  end

  logic early_clk;
  logic prompt_clk;
  logic late_clk;

  pcc_clock_gate u_gate_early (
    .clk         (clk),
    .enable      (early_load),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  pcc_clock_gate u_gate_prompt (
    .clk         (clk),
    .enable      (prompt_load),
    .test_enable (scan_en),
    .gated_clk   (prompt_clk)
  );

  pcc_clock_gate u_gate_late (
    .clk         (clk),
    .enable      (late_load),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge early_clk) begin
    catch_early <= early_pick;
  end

  always_ff @(posedge prompt_clk) begin
    catch_prompt <= prompt_pick;
    catch_coef <= coef_pick;
  end

  always_ff @(posedge late_clk) begin
    catch_late <= late_pick;
  end

  // Hold them through the output frame where the next replica catches before
  // the outputs take them, in phase 3. The newest group is caught at the same
  // edge, so the hold takes the values as they are being caught. Where no
  // group above 7 is live, as at 16 taps, nothing is caught in phases 0 to 3
  // and the catch registers hold the taps themselves.
  if (LIVE > 8) begin : g_hold
    logic [23:0] catch_early_next;
    logic [23:0] catch_prompt_next;
    logic [23:0] catch_late_next;
    logic [35:0] catch_coef_next;

    assign catch_early_next = early_load ? early_pick : catch_early;
    assign catch_prompt_next = prompt_load ? prompt_pick : catch_prompt;
    assign catch_late_next = late_load ? late_pick : catch_late;
    assign catch_coef_next = prompt_load ? coef_pick : catch_coef;

    always_ff @(posedge shift_clk) begin
      corr_early <= catch_early_next;
      corr_prompt <= catch_prompt_next;
      corr_late <= catch_late_next;
      corr_coef <= catch_coef_next;
    end
  end else begin : g_catch
    assign corr_early = catch_early;
    assign corr_prompt = catch_prompt;
    assign corr_late = catch_late;
    assign corr_coef = catch_coef;
  end

  // Register the delay entries of the group due three phases later, with
  // the pre-add of its products
  logic [23:0]        update_u [MACS];
  logic signed [12:0] update_difference [MACS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < MACS; j++) begin
      update_u[j] <= update_pick[j];
      update_difference[j] <= 13'($signed(update_pick[j][23:12])) - 13'($signed(update_pick[j][11:0]));
    end
  end

  // Multiply the residual by the rotated samples, in three products a tap:
  // g_I = e_I (u_I - u_Q) + u_Q (e_I + e_Q), g_Q = e_I (u_I - u_Q) + u_I (e_Q - e_I).
  // The residual's pre-adds are registered with the residual and serve every
  // tap.
  logic signed [11:0] error_i;
  logic signed [23:0] gradient_common [MACS];
  logic signed [24:0] gradient_i [MACS];
  logic signed [23:0] gradient_q [MACS];

  assign error_i = residual[23:12];

  always_ff @(posedge clk) begin
    for (int j = 0; j < MACS; j++) begin
      gradient_common[j] <= 24'(error_i) * 24'(update_difference[j]);
      gradient_i[j] <= 25'($signed(update_u[j][11:0])) * 25'(residual_sum);
      gradient_q[j] <= 24'($signed(update_u[j][23:12])) * 24'(residual_difference);
    end
  end

  // Scale the gradient by the step size.
  // The shift and the enable are taken as the residual's first group reaches
  // their stages, and held for all twelve groups.
  logic [4:0]         step_shift;
  logic               update_enable;
  logic signed [24:0] sum_i [MACS];
  logic signed [24:0] sum_q [MACS];
  logic signed [18:0] step_i [MACS];
  logic signed [18:0] step_q [MACS];

  always_ff @(posedge clk) begin
    if (phase == 4'd4) begin
      step_shift <= mu;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_enable <= 1'b0;
    end else if (phase == 4'd5) begin
      update_enable <= residual_valid && step_shift != 5'd0;
    end
  end

  always_comb begin
    for (int j = 0; j < MACS; j++) begin
      sum_i[j] = 25'(gradient_common[j]) + gradient_i[j];
      sum_q[j] = 25'(gradient_common[j]) + 25'(gradient_q[j]);
    end
  end

  // Clamp the step to 19 bits. A coefficient lies within 18 bits, so sat18
  // gives the same result for any step beyond that range as for the clamped
  // one.
  function automatic logic signed [18:0] clamp19(input logic signed [24:0] value);
    if (value > 25'sd262143) begin
      return 19'sd262143;
    end else if (value < -25'sd262144) begin
      return -19'sd262144;
    end
    return value[18:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int j = 0; j < MACS; j++) begin
      step_i[j] <= clamp19(sum_i[j] >>> step_shift);
      step_q[j] <= clamp19(sum_q[j] >>> step_shift);
    end
  end

  // Add into the ring as the group leaves slot DUE
  function automatic logic signed [17:0] saturate18(input logic signed [19:0] value);
    if (value > 20'sd131071) begin
      return 18'sd131071;
    end else if (value < -20'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  always_comb begin
    for (int j = 0; j < MACS; j++) begin
      written_i[j] = saturate18(20'(ring_i[DUE][j]) + 20'(step_i[j]));
      written_q[j] = saturate18(20'(ring_q[DUE][j]) + 20'(step_q[j]));
      write_tap[j] = update_enable && update_live[j];
    end
  end

  assign updating = update_enable;

endmodule
