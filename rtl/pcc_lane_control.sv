// Lane run control

module pcc_lane_control (
  input  logic        clk,
  input  logic        frame_clk,
  input  logic        rst_n,
  input  logic        step_release,
  input  logic        step_evaluate,
  input  logic        step_gate,
  input  logic        step_frame,
  input  logic        scan_en,
  input  logic        reached,
  input  logic        passed,
  input  logic        in_valid,
  input  logic        lane_idle,
  input  logic        access_busy,
  input  logic        command_write,
  input  logic        stamp_write,
  input  logic [31:0] write_data,
  output logic        gate_enable,
  output logic        reset_request_n,
  output logic        cfg_run,
  output logic        run,
  output logic        access_open,
  output logic        in_reset,
  output logic [1:0]  state,
  output logic [1:0]  command,
  output logic [31:0] stamp,
  output logic [31:0] command_stamp,
  output logic [31:0] discard,
  output logic        late
);

  localparam logic [1:0] CommandStop    = 2'd1;
  localparam logic [1:0] CommandRestart = 2'd2;
  localparam logic [1:0] CommandReset   = 2'd3;

  localparam logic [1:0] StateRunning  = 2'd0;
  localparam logic [1:0] StateStopping = 2'd1;
  localparam logic [1:0] StateStopped  = 2'd2;
  localparam logic [1:0] StateReset    = 2'd3;

  logic [31:0] stamp_q;
  logic [1:0]  command_q;
  logic [31:0] command_stamp_q;
  logic        due_q;
  logic        run_q;
  logic        run_next_q;
  logic        accept_q;
  logic        reset_frame_q;
  logic        reset_request_q;
  logic        idle_q;
  logic        gate_q;
  logic        discard_hit_q;
  logic [31:0] discard_q;

  logic        due;
  logic        act_stop;
  logic        act_restart;
  logic        act_reset;
  logic        run_after;
  logic        draining;

  logic        reset_active;
  logic        stamp_clk;
  logic        command_clk;
  logic        discard_clk;

  // Every register gate also opens while rst_n is asserted, so that its flops
  // see clock edges in reset as the ungated ones do. A reset that starts low
  // has no falling edge, and an event simulator would otherwise leave them at
  // their start value.
  assign reset_active = !rst_n;

  // Stamp
  pcc_clock_gate u_gate_stamp (
    .clk         (clk),
    .enable      (stamp_write || reset_active),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= write_data;
    end
  end

  // Pending command with the stamp it was written under
  pcc_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_write || reset_active),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_stamp_q <= '0;
    end else begin
      command_stamp_q <= stamp_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= '0;
    end else if (command_write) begin
      command_q <= write_data[1:0];
    end else if (step_frame && due_q) begin
      command_q <= '0;
    end
  end

  // A pending command is due when its stamp has reached the frame after next
  assign due = (command_q != 2'd0) && reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_q <= 1'b0;
    end else if (step_evaluate) begin
      due_q <= due;
    end else if (step_frame) begin
      due_q <= 1'b0;
    end
  end

  assign act_stop    = due_q && (command_q == CommandStop);
  assign act_restart = due_q && (command_q == CommandRestart);
  assign act_reset   = due_q && (command_q == CommandReset);
  assign run_after   = act_restart || (run_next_q && !act_stop);

  // Advance the run flags at the frame boundary, on the frame counter's gate
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q         <= 1'b1;
      run_next_q    <= 1'b1;
      accept_q      <= 1'b1;
      reset_frame_q <= 1'b0;
    end else begin
      run_q         <= run_next_q;
      run_next_q    <= run_after;
      accept_q      <= run_after && !act_reset;
      reset_frame_q <= act_reset;
    end
  end

  // Hold the lane in reset in phases 0 to 7 of the frame before the command's
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_request_q <= 1'b1;
    end else if (step_frame && act_reset) begin
      reset_request_q <= 1'b0;
    end else if (step_release) begin
      reset_request_q <= 1'b1;
    end
  end

  // Keep the clock while the lane runs, has a reset frame next or still
  // drains. The gate closes only after a frame start in which the lane did
  // not run, so that the lane has cleared its history before it stops.
  assign draining = !idle_q || access_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
      gate_q <= 1'b1;
    end else begin
      idle_q <= lane_idle;
      if (step_gate) begin
        gate_q <= run_q || run_next_q || act_reset || (gate_q && draining);
      end
    end
  end

  // Count the samples that the lane does not accept. The port's valid is
  // registered first, because its input budget leaves no room for the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_hit_q <= 1'b0;
    end else begin
      discard_hit_q <= in_valid && !accept_q;
    end
  end

  pcc_clock_gate u_gate_discard (
    .clk         (clk),
    .enable      (discard_hit_q || reset_active),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_q <= '0;
    end else begin
      discard_q <= discard_q + 32'd1;
    end
  end

  assign gate_enable     = gate_q;
  assign reset_request_n = reset_request_q;
  assign cfg_run         = accept_q;
  assign run             = run_q;
  assign access_open     = run_q && !reset_frame_q;
  assign in_reset        = reset_frame_q;
  assign state           = reset_frame_q ? StateReset : run_q ? StateRunning : gate_q ? StateStopping : StateStopped;
  assign command         = command_q;
  assign stamp           = stamp_q;
  assign command_stamp   = command_stamp_q;
  assign discard         = discard_q;
  assign late            = step_evaluate && due && passed;

endmodule
