// Register file, clk_dsp side

module pcc_regs_dsp
  import pcc_pkg::*;
  import pcc_regs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         settled,
  input  logic         scan_en,

  input  logic         request_toggle,
  input  logic         apb_alive,
  input  logic [4:0]   hold_op,
  input  logic         hold_copy,
  input  logic [1:0]   hold_lane,
  input  logic [31:0]  hold_data,
  output logic         ack_toggle,
  output logic         link_ready,
  output logic [31:0]  response_data,
  output logic         response_error,
  output logic         settings_wanted,

  input  logic         set_loop_enable,
  input  logic [31:0]  set_loop_lag,
  input  logic [31:0]  set_loop_drift0,
  input  logic [31:0]  set_loop_freq0,
  input  logic [31:0]  set_loop_gain_t,
  input  logic [31:0]  set_loop_gain_p,
  input  logic [19:0]  set_lane_mu,
  input  logic [19:0]  set_lane_main_tap,

  output logic         cfg_enable,
  output logic [31:0]  cfg_lag,
  output logic [31:0]  cfg_drift0,
  output logic [31:0]  cfg_freq0,
  output logic [31:0]  cfg_gain_t,
  output logic [31:0]  cfg_gain_p,
  output logic [19:0]  cfg_mu,
  output logic [19:0]  cfg_main_tap,

  input  logic         stat_running,
  input  logic         stat_window_ok,
  input  logic         stat_window_error,
  input  logic [31:0]  stat_seed,
  input  logic [31:0]  stat_seed_frame,
  input  logic [31:0]  stat_position,
  input  logic [31:0]  stat_phase,
  input  logic         ref_locked,
  input  logic         ref_order_error,

  input  logic [31:0]  frame_count,
  input  logic         command_open,
  input  logic [3:0]   lane_open,
  input  logic [3:0]   lane_in_reset,
  input  logic [7:0]   lane_state,
  input  logic [7:0]   lane_command,
  input  logic [127:0] lane_stamp,
  input  logic [127:0] lane_discard,
  input  logic [3:0]   late_set,
  output logic [3:0]   lane_busy,
  output logic [3:0]   command_write,
  output logic [3:0]   stamp_write,
  output logic         frame_write,
  output logic [31:0]  write_data,

  output logic [3:0]   snap_arm,
  output logic [3:0]   snap_req,
  output logic [8:0]   snap_addr,
  input  logic [127:0] snap_rdata,
  input  logic [3:0]   snap_ack,
  input  logic [3:0]   snap_busy,
  input  logic [3:0]   snap_done,

  output logic         power_req,
  output logic [8:0]   power_addr,
  input  logic [31:0]  power_rdata,
  input  logic         power_ack
);

  localparam logic [31:0] IdValue = {16'h5043, 8'h00, 8'(TAPS)};

  typedef enum logic [1:0] {
    EngineIdle,
    EngineExecute,
    EngineWaitLane,
    EngineWaitPower
  } engine_t;

  logic        request_sync;
  logic        alive_sync;

  // Synchronize the request toggle and the APB side's reset state
  pcc_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  pcc_sync #(.WIDTH(1)) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_alive),
    .q     (alive_sync)
  );

  logic        ack_q;
  logic        ready_q;
  logic        pending_q;
  logic        want_q;
  engine_t     state_q;
  logic [4:0]  op_q;
  logic [1:0]  lane_q;
  logic [31:0] data_q;
  logic [31:0] response_q;
  logic        error_q;

  logic        cfg_enable_q;
  logic [31:0] cfg_lag_q;
  logic [31:0] cfg_drift0_q;
  logic [31:0] cfg_freq0_q;
  logic [31:0] cfg_gain_t_q;
  logic [31:0] cfg_gain_p_q;
  logic [19:0] cfg_mu_q;
  logic [19:0] cfg_main_tap_q;
  logic        window_error_q;
  logic        order_error_q;
  logic        locked_q;
  logic        ref_lost_q;
  logic [3:0]  late_q;
  logic [3:0]  snap_arm_q;
  logic [3:0]  snap_req_q;
  logic        power_req_q;

  logic        mismatch;
  logic        start;
  logic        take;
  logic        copy;
  logic        execute;
  logic        lane_allowed;
  logic        finish;
  logic [31:0] response_next;
  logic        error_next;
  logic        clear_status;
  logic        clear_late;
  logic [3:0]  lane_select;

  logic        reset_active;
  logic        request_clk;
  logic        response_clk;
  logic        settings_clk;

  // A request is taken once its toggle has differed for two cycles, so that a
  // toggle cleared by presetn is dropped once the APB side's reset is seen
  assign mismatch     = (request_sync != ack_q);
  assign start        = ready_q && alive_sync && pending_q && mismatch && (state_q == EngineIdle);
  assign take         = start && (hold_op != OpSettings);
  assign copy         = start && hold_copy;
  assign execute      = (state_q == EngineExecute);
  assign lane_allowed = lane_open[lane_q];

  // Link state. After reset the settings are asked for and taken by the
  // next request that carries them, whose words the APB side holds for it.
  // A request that carries both them and an access copies them at its
  // start, so the access executes with them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      pending_q <= 1'b0;
      want_q    <= 1'b1;
    end else begin
      ready_q   <= settled && alive_sync;
      pending_q <= mismatch;
      if (copy) begin
        want_q <= 1'b0;
      end
    end
  end

  // The acknowledge toggle has no reset. It takes the request toggle's value
  // whenever the link is down, so rst_dsp_n never changes it by itself and the
  // APB side cannot mistake a reset for an acknowledge.
  always_ff @(posedge clk) begin
    if (settled && !ready_q) begin
      ack_q <= request_sync;
    end else if (finish && alive_sync) begin
      ack_q <= request_sync;
    end
  end

  // Register gates open in reset, so that their flops are reset by an event
  // simulator even when the reset starts low. The response gate stays shut,
  // because the response has no reset and must outlive one.
  assign reset_active = !rst_n;

  // Take the operation, lane and data of a request other than settings. A
  // settings request leaves them as they are, because the held lane and
  // data have no reset and are loaded by other requests only.
  pcc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (take || reset_active),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_q   <= OpSettings;
      lane_q <= '0;
      data_q <= '0;
    end else begin
      op_q   <= hold_op;
      lane_q <= hold_lane;
      data_q <= hold_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= EngineIdle;
    end else begin
      unique case (state_q)
        EngineIdle: begin
          if (take) begin
            state_q <= EngineExecute;
          end
        end
        EngineExecute: begin
          if (finish) begin
            state_q <= EngineIdle;
          end else if ((op_q == OpReadSnapshot) && lane_allowed) begin
            state_q <= EngineWaitLane;
          end else if (op_q == OpReadPower) begin
            state_q <= EngineWaitPower;
          end
        end
        EngineWaitLane,
        EngineWaitPower: begin
          if (finish) begin
            state_q <= EngineIdle;
          end
        end
      endcase
    end
  end

  // Execute the request
  always_comb begin
    finish        = 1'b0;
    response_next = '0;
    error_next    = 1'b0;
    unique case (state_q)
      EngineIdle: begin
        finish = start && (hold_op == OpSettings);
      end
      EngineExecute: begin
        finish = 1'b1;
        unique case (op_q)
          OpReadId:        response_next = IdValue;
          OpReadSeed:      response_next = stat_seed;
          OpReadSeedFrame: response_next = stat_seed_frame;
          OpReadStatus:    response_next = {26'd0, ref_lost_q, ref_locked, order_error_q, window_error_q, stat_window_ok, stat_running};
          OpReadFrame:     response_next = frame_count;
          OpReadPosition:  response_next = stat_position;
          OpReadPhase:     response_next = stat_phase;
          OpReadLate:      response_next = {28'd0, late_q};
          OpReadCommand:   response_next = {30'd0, lane_command[2*lane_q +: 2]};
          OpReadStamp:     response_next = lane_stamp[32*lane_q +: 32];
          OpReadState:     response_next = {28'd0, snap_done[lane_q], snap_busy[lane_q], lane_state[2*lane_q +: 2]};
          OpReadDiscard:   response_next = lane_discard[32*lane_q +: 32];
          OpWriteFrame:    finish = command_open;
          OpWriteCommand:  finish = command_open;
          OpArmSnapshot:   error_next = !lane_allowed;
          OpReadSnapshot: begin
            finish     = !lane_allowed;
            error_next = !lane_allowed;
          end
          OpReadPower:     finish = 1'b0;
          default:         response_next = '0;
        endcase
      end
      EngineWaitLane: begin
        finish        = snap_ack[lane_q] || lane_in_reset[lane_q];
        response_next = snap_ack[lane_q] ? snap_rdata[32*lane_q +: 32] : 32'd0;
        error_next    = !snap_ack[lane_q];
      end
      EngineWaitPower: begin
        finish        = power_ack;
        response_next = power_rdata;
      end
    endcase
  end

  // Hold the response for the APB side. Like the acknowledge it has no reset,
  // so an answer given just before rst_dsp_n stays readable. The gate takes
  // finish unregistered, snap_ack from the lane ports included, because a
  // registered enable would load the response a cycle after the acknowledge.
  pcc_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_q <= response_next;
    error_q    <= error_next;
  end

  assign ack_toggle      = ack_q;
  assign link_ready      = ready_q;
  assign settings_wanted = want_q;
  assign response_data   = response_q;
  assign response_error  = error_q;

  // Copy the settings on each request that carries them
  pcc_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (copy || reset_active),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable_q   <= 1'b0;
      cfg_lag_q      <= LoopLagReset;
      cfg_drift0_q   <= '0;
      cfg_freq0_q    <= '0;
      cfg_gain_t_q   <= '0;
      cfg_gain_p_q   <= '0;
      cfg_mu_q       <= '0;
      cfg_main_tap_q <= {4{LaneMainTapReset}};
    end else begin
      cfg_enable_q   <= set_loop_enable;
      cfg_lag_q      <= set_loop_lag;
      cfg_drift0_q   <= set_loop_drift0;
      cfg_freq0_q    <= set_loop_freq0;
      cfg_gain_t_q   <= set_loop_gain_t;
      cfg_gain_p_q   <= set_loop_gain_p;
      cfg_mu_q       <= set_lane_mu;
      cfg_main_tap_q <= set_lane_main_tap;
    end
  end

  assign cfg_enable   = cfg_enable_q;
  assign cfg_lag      = cfg_lag_q;
  assign cfg_drift0   = cfg_drift0_q;
  assign cfg_freq0    = cfg_freq0_q;
  assign cfg_gain_t   = cfg_gain_t_q;
  assign cfg_gain_p   = cfg_gain_p_q;
  assign cfg_mu       = cfg_mu_q;
  assign cfg_main_tap = cfg_main_tap_q;

  // Sticky status bits, where a new event wins over a clear
  assign clear_status = execute && (op_q == OpClearStatus);
  assign clear_late   = execute && (op_q == OpClearLate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_error_q <= 1'b0;
      order_error_q  <= 1'b0;
      locked_q       <= 1'b0;
      ref_lost_q     <= 1'b0;
      late_q         <= '0;
    end else begin
      if (stat_window_error) begin
        window_error_q <= 1'b1;
      end else if (clear_status && data_q[2]) begin
        window_error_q <= 1'b0;
      end
      if (ref_order_error) begin
        order_error_q <= 1'b1;
      end else if (clear_status && data_q[3]) begin
        order_error_q <= 1'b0;
      end
      // The reference input's lock falls only when rst_ref_n resets it alone
      locked_q <= ref_locked;
      if (locked_q && !ref_locked) begin
        ref_lost_q <= 1'b1;
      end else if (clear_status && data_q[5]) begin
        ref_lost_q <= 1'b0;
      end
      late_q <= late_set | (late_q & ~(clear_late ? data_q[3:0] : 4'd0));
    end
  end

  // Writes to the clock and reset controller
  assign lane_select   = 4'b0001 << lane_q;
  assign command_write = (execute && (op_q == OpWriteCommand) && command_open) ? lane_select : 4'd0;
  assign stamp_write   = (execute && (op_q == OpWriteStamp)) ? lane_select : 4'd0;
  assign frame_write   = execute && (op_q == OpWriteFrame) && command_open;
  assign write_data    = data_q;
  assign lane_busy     = (state_q == EngineWaitLane) ? lane_select : 4'd0;

  // Lane and power accesses, one-cycle requests with the address held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_arm_q  <= '0;
      snap_req_q  <= '0;
      power_req_q <= 1'b0;
    end else begin
      snap_arm_q  <= (execute && (op_q == OpArmSnapshot) && lane_allowed && data_q[0]) ? lane_select : 4'd0;
      snap_req_q  <= (execute && (op_q == OpReadSnapshot) && lane_allowed) ? lane_select : 4'd0;
      power_req_q <= execute && (op_q == OpReadPower);
    end
  end

  assign snap_arm   = snap_arm_q;
  assign snap_req   = snap_req_q;
  assign snap_addr  = data_q[8:0];
  assign power_req  = power_req_q;
  assign power_addr = data_q[8:0];

endmodule
