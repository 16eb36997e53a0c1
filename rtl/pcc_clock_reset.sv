// Clock and reset controller

module pcc_clock_reset (
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         rst_dsp_sync_n,
  output logic         rst_apb_sync_n,
  output logic         dsp_settled,
  output logic [3:0]   phase,
  output logic [31:0]  frame_count,
  output logic         frame_start,
  output logic         command_open,
  output logic [3:0]   clk_lane,
  output logic [3:0]   rst_lane_n,
  output logic [3:0]   lane_cfg_run,
  output logic [3:0]   lane_run,
  input  logic [3:0]   lane_in_valid,
  input  logic [3:0]   lane_idle,
  input  logic [3:0]   lane_busy,
  output logic [3:0]   lane_open,
  output logic [3:0]   lane_in_reset,
  output logic [7:0]   lane_state,
  output logic [7:0]   lane_command,
  output logic [127:0] lane_stamp,
  output logic [127:0] lane_discard,
  output logic [3:0]   late_set,
  input  logic [3:0]   command_write,
  input  logic [3:0]   stamp_write,
  input  logic         frame_write,
  input  logic [31:0]  write_data
);

  // Reset synchronizers
  pcc_reset_sync u_dsp_reset_sync (
    .clk        (clk_dsp),
    .rst_n      (rst_dsp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_dsp_sync_n)
  );

  pcc_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_apb_sync_n)
  );

  logic [3:0]  phase_q;
  logic [31:0] frame_q;
  logic        frame_start_q;
  logic        load_pending_q;
  logic [31:0] load_value_q;
  logic        settled_q;
  logic [31:0] frame_next;

  logic        reset_active;
  logic        frame_clk;
  logic        load_value_clk;

  logic        step_release;
  logic        step_evaluate;
  logic        step_gate;
  logic        step_frame;

  assign step_release  = (phase_q == 4'd7);
  assign step_evaluate = (phase_q == 4'd9);
  assign step_gate     = (phase_q == 4'd10);
  assign step_frame    = (phase_q == 4'd11);

  // Frame phase
  always_ff @(posedge clk_dsp or negedge rst_dsp_sync_n) begin
    if (!rst_dsp_sync_n) begin
      phase_q        <= '0;
      frame_start_q  <= 1'b0;
      load_pending_q <= 1'b0;
      settled_q      <= 1'b0;
    end else begin
      phase_q       <= step_frame ? 4'd0 : phase_q + 4'd1;
      frame_start_q <= step_gate;
      settled_q     <= settled_q || (phase_q == 4'd4);
      if (frame_write) begin
        load_pending_q <= 1'b1;
      end else if (step_frame) begin
        load_pending_q <= 1'b0;
      end
    end
  end

  // Register gates open in reset, so that their flops are reset by an event
  // simulator even when the reset starts low
  assign reset_active = !rst_dsp_sync_n;

  // Frame counter and the lanes' run flags, stepped at the end of each frame
  pcc_clock_gate u_gate_frame (
    .clk         (clk_dsp),
    .enable      (step_frame || reset_active),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  assign frame_next = load_pending_q ? load_value_q : frame_q + 32'd1;

  always_ff @(posedge frame_clk or negedge rst_dsp_sync_n) begin
    if (!rst_dsp_sync_n) begin
      frame_q <= '0;
    end else begin
      frame_q <= frame_next;
    end
  end

  // Frame number written over the bridge
  pcc_clock_gate u_gate_load_value (
    .clk         (clk_dsp),
    .enable      (frame_write || reset_active),
    .test_enable (scan_en),
    .gated_clk   (load_value_clk)
  );

  always_ff @(posedge load_value_clk or negedge rst_dsp_sync_n) begin
    if (!rst_dsp_sync_n) begin
      load_value_q <= '0;
    end else begin
      load_value_q <= write_data;
    end
  end

  logic [3:0][31:0] command_stamp;
  logic [1:0][31:0] lead;
  logic [1:0]       lead_reached;
  logic [1:0]       lead_passed;
  logic [1:0]       early_reached;
  logic [1:0]       early_passed;

  // Compare the pending stamps with the frame after next, two lanes a cycle:
  // lanes 0 and 1 in phase 8, whose results wait a cycle, and lanes 2 and 3
  // in phase 9, so that every lane decides in phase 9. The bridge holds the
  // writes that move a stamp or the frame number to phases 0 to 7. Adding
  // the inverted next frame subtracts the frame after next, and the signed
  // difference holds across the counter's wrap.
  for (genvar pair = 0; pair < 2; pair++) begin : g_compare
    assign lead[pair] = (phase_q[0] ? command_stamp[pair + 2] : command_stamp[pair]) + ~frame_next;
    assign lead_passed[pair] = lead[pair][31];
    assign lead_reached[pair] = lead[pair][31] || (lead[pair] == 32'd0);
  end

  always_ff @(posedge clk_dsp or negedge rst_dsp_sync_n) begin
    if (!rst_dsp_sync_n) begin
      early_reached <= '0;
      early_passed <= '0;
    end else begin
      early_reached <= lead_reached;
      early_passed <= lead_passed;
    end
  end

  assign phase        = phase_q;
  assign frame_count  = frame_q;
  assign frame_start  = frame_start_q;
  assign command_open = !phase_q[3];
  assign dsp_settled  = settled_q;

  logic [3:0] gate_enable;
  logic [3:0] reset_request_n;

  // Lane controllers
  pcc_lane_control u_lane_control0 (
    .clk             (clk_dsp),
    .frame_clk       (frame_clk),
    .rst_n           (rst_dsp_sync_n),
    .step_release    (step_release),
    .step_evaluate   (step_evaluate),
    .step_gate       (step_gate),
    .step_frame      (step_frame),
    .scan_en         (scan_en),
    .reached         (early_reached[0]),
    .passed          (early_passed[0]),
    .in_valid        (lane_in_valid[0]),
    .lane_idle       (lane_idle[0]),
    .access_busy     (lane_busy[0]),
    .command_write   (command_write[0]),
    .stamp_write     (stamp_write[0]),
    .write_data      (write_data),
    .gate_enable     (gate_enable[0]),
    .reset_request_n (reset_request_n[0]),
    .cfg_run         (lane_cfg_run[0]),
    .run             (lane_run[0]),
    .access_open     (lane_open[0]),
    .in_reset        (lane_in_reset[0]),
    .state           (lane_state[1:0]),
    .command         (lane_command[1:0]),
    .stamp           (lane_stamp[31:0]),
    .command_stamp   (command_stamp[0]),
    .discard         (lane_discard[31:0]),
    .late            (late_set[0])
  );

  pcc_lane_control u_lane_control1 (
    .clk             (clk_dsp),
    .frame_clk       (frame_clk),
    .rst_n           (rst_dsp_sync_n),
    .step_release    (step_release),
    .step_evaluate   (step_evaluate),
    .step_gate       (step_gate),
    .step_frame      (step_frame),
    .scan_en         (scan_en),
    .reached         (early_reached[1]),
    .passed          (early_passed[1]),
    .in_valid        (lane_in_valid[1]),
    .lane_idle       (lane_idle[1]),
    .access_busy     (lane_busy[1]),
    .command_write   (command_write[1]),
    .stamp_write     (stamp_write[1]),
    .write_data      (write_data),
    .gate_enable     (gate_enable[1]),
    .reset_request_n (reset_request_n[1]),
    .cfg_run         (lane_cfg_run[1]),
    .run             (lane_run[1]),
    .access_open     (lane_open[1]),
    .in_reset        (lane_in_reset[1]),
    .state           (lane_state[3:2]),
    .command         (lane_command[3:2]),
    .stamp           (lane_stamp[63:32]),
    .command_stamp   (command_stamp[1]),
    .discard         (lane_discard[63:32]),
    .late            (late_set[1])
  );

  pcc_lane_control u_lane_control2 (
    .clk             (clk_dsp),
    .frame_clk       (frame_clk),
    .rst_n           (rst_dsp_sync_n),
    .step_release    (step_release),
    .step_evaluate   (step_evaluate),
    .step_gate       (step_gate),
    .step_frame      (step_frame),
    .scan_en         (scan_en),
    .reached         (lead_reached[0]),
    .passed          (lead_passed[0]),
    .in_valid        (lane_in_valid[2]),
    .lane_idle       (lane_idle[2]),
    .access_busy     (lane_busy[2]),
    .command_write   (command_write[2]),
    .stamp_write     (stamp_write[2]),
    .write_data      (write_data),
    .gate_enable     (gate_enable[2]),
    .reset_request_n (reset_request_n[2]),
    .cfg_run         (lane_cfg_run[2]),
    .run             (lane_run[2]),
    .access_open     (lane_open[2]),
    .in_reset        (lane_in_reset[2]),
    .state           (lane_state[5:4]),
    .command         (lane_command[5:4]),
    .stamp           (lane_stamp[95:64]),
    .command_stamp   (command_stamp[2]),
    .discard         (lane_discard[95:64]),
    .late            (late_set[2])
  );

  pcc_lane_control u_lane_control3 (
    .clk             (clk_dsp),
    .frame_clk       (frame_clk),
    .rst_n           (rst_dsp_sync_n),
    .step_release    (step_release),
    .step_evaluate   (step_evaluate),
    .step_gate       (step_gate),
    .step_frame      (step_frame),
    .scan_en         (scan_en),
    .reached         (lead_reached[1]),
    .passed          (lead_passed[1]),
    .in_valid        (lane_in_valid[3]),
    .lane_idle       (lane_idle[3]),
    .access_busy     (lane_busy[3]),
    .command_write   (command_write[3]),
    .stamp_write     (stamp_write[3]),
    .write_data      (write_data),
    .gate_enable     (gate_enable[3]),
    .reset_request_n (reset_request_n[3]),
    .cfg_run         (lane_cfg_run[3]),
    .run             (lane_run[3]),
    .access_open     (lane_open[3]),
    .in_reset        (lane_in_reset[3]),
    .state           (lane_state[7:6]),
    .command         (lane_command[7:6]),
    .stamp           (lane_stamp[127:96]),
    .command_stamp   (command_stamp[3]),
    .discard         (lane_discard[127:96]),
    .late            (late_set[3])
  );

  // Lane clock gates, forced open in test mode
  pcc_clock_gate u_lane_gate0 (
    .clk         (clk_dsp),
    .enable      (gate_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_lane[0])
  );

  pcc_clock_gate u_lane_gate1 (
    .clk         (clk_dsp),
    .enable      (gate_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (clk_lane[1])
  );

  pcc_clock_gate u_lane_gate2 (
    .clk         (clk_dsp),
    .enable      (gate_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (clk_lane[2])
  );

  pcc_clock_gate u_lane_gate3 (
    .clk         (clk_dsp),
    .enable      (gate_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (clk_lane[3])
  );

  // Lane resets: the AND of two registers, and the reset port itself in test
  // mode so that no scan flop can reset a lane during a shift
  assign rst_lane_n = test_mode ? {4{rst_dsp_n}} : ({4{rst_dsp_sync_n}} & reset_request_n);

endmodule
