// APB register file

module pcc_apb_regs
  import pcc_regs_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_apb_n,
  input  logic         scan_en,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         clk_dsp,
  input  logic         rst_dsp_n,
  input  logic         dsp_settled,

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

  // Cycles that an access needing clk_dsp waits for the link before it is
  // refused. The link comes up about seven pclk cycles after rst_dsp_n is
  // released, so an access in the first cycle after the release still waits
  // for it instead of being refused.
  localparam logic [3:0] HoldLimit = 4'd9;

  typedef enum logic [3:0] {
    LocalNone,
    LocalLoopCtrl,
    LocalLoopLag,
    LocalLoopDrift0,
    LocalLoopFreq0,
    LocalLoopGainT,
    LocalLoopGainP,
    LocalLaneCfg,
    LocalSnapAddr,
    LocalPowerAddr
  } local_t;

  logic            loop_enable_q;
  logic [31:0]     loop_lag_q;
  logic [31:0]     loop_drift0_q;
  logic [31:0]     loop_freq0_q;
  logic [31:0]     loop_gain_t_q;
  logic [31:0]     loop_gain_p_q;
  logic [3:0][4:0] lane_mu_q;
  logic [3:0][4:0] lane_main_tap_q;
  logic [3:0][8:0] snap_addr_q;
  logic [8:0]      power_addr_q;

  logic            apb_alive_q;
  logic            request_q;
  logic            written_q;
  logic [4:0]      hold_op_q;
  logic            hold_copy_q;
  logic [1:0]      hold_lane_q;
  logic [31:0]     hold_data_q;
  logic            hold_enable_q;
  logic [31:0]     hold_lag_q;
  logic [31:0]     hold_drift0_q;
  logic [31:0]     hold_freq0_q;
  logic [31:0]     hold_gain_t_q;
  logic [31:0]     hold_gain_p_q;
  logic [3:0][4:0] hold_mu_q;
  logic [3:0][4:0] hold_main_tap_q;
  logic            transfer_open_q;
  logic            resend_q;
  logic            waiting_q;
  logic            handled_q;
  logic [3:0]      hold_count_q;
  logic            ready_q;
  logic            slverr_q;
  logic [31:0]     rdata_q;

  logic            ack_toggle;
  logic            link_ready;
  logic [31:0]     response_data;
  logic            response_error;
  logic            ack_sync;
  logic            link_sync;
  logic            settings_wanted;
  logic            want_sync;

  logic [9:0]      word;
  logic            lane_block;
  logic [1:0]      lane;
  logic [3:0]      lane_register;
  logic            remote;
  logic [4:0]      remote_op;
  logic [31:0]     remote_data;
  logic            invalid;
  logic [31:0]     local_value;
  local_t          local_target;
  logic            settings_write;

  logic            ack_match;
  logic            link_free;
  logic            decode;
  logic            local_done;
  logic            remote_issue;
  logic            remote_refuse;
  logic            remote_done;
  logic            remote_abort;
  logic            complete;
  logic            settings_pending;
  logic            settings_issue;
  logic            issue;

  logic            reset_active;
  logic            local_write;
  logic            loop_lag_write;
  logic            loop_drift0_write;
  logic            loop_freq0_write;
  logic            loop_gain_t_write;
  logic            loop_gain_p_write;
  logic [3:0]      lane_config_write;
  logic [3:0]      snap_addr_write;
  logic            power_addr_write;

  logic            loop_lag_clk;
  logic            loop_drift0_clk;
  logic            loop_freq0_clk;
  logic            loop_gain_t_clk;
  logic            loop_gain_p_clk;
  logic [3:0]      lane_config_clk;
  logic [3:0]      snap_addr_clk;
  logic            power_addr_clk;
  logic            hold_clk;
  logic            hold_settings_clk;

  // Decode the address
  assign word          = apb_addr[11:2];
  assign lane_block    = (word[9:6] == 4'b0001);
  assign lane          = word[5:4];
  assign lane_register = word[3:0];

  always_comb begin
    remote       = 1'b0;
    remote_op    = OpReadId;
    remote_data  = apb_wdata;
    invalid      = 1'b0;
    local_value  = '0;
    local_target = LocalNone;
    if (lane_block) begin
      unique case (lane_register)
        4'h0: begin
          local_target = LocalLaneCfg;
          local_value  = {19'd0, lane_main_tap_q[lane], 3'd0, lane_mu_q[lane]};
        end
        4'h1: begin
          remote    = 1'b1;
          remote_op = apb_write ? OpWriteCommand : OpReadCommand;
        end
        4'h2: begin
          remote    = 1'b1;
          remote_op = apb_write ? OpWriteStamp : OpReadStamp;
        end
        4'h3: begin
          remote    = !apb_write;
          invalid   = apb_write;
          remote_op = OpReadState;
        end
        4'h4: begin
          remote    = !apb_write;
          invalid   = apb_write;
          remote_op = OpReadDiscard;
        end
        4'h5: begin
          remote    = apb_write;
          remote_op = OpArmSnapshot;
        end
        4'h6: begin
          local_target = LocalSnapAddr;
          local_value  = {23'd0, snap_addr_q[lane]};
        end
        4'h7: begin
          remote      = !apb_write;
          invalid     = apb_write;
          remote_op   = OpReadSnapshot;
          remote_data = {23'd0, snap_addr_q[lane]};
        end
        default: begin
          invalid = 1'b1;
        end
      endcase
    end else begin
      unique case (word)
        10'h000: begin
          remote    = !apb_write;
          invalid   = apb_write;
          remote_op = OpReadId;
        end
        10'h001: begin
          local_target = LocalLoopCtrl;
          local_value  = {31'd0, loop_enable_q};
        end
        10'h002: begin
          local_target = LocalLoopLag;
          local_value  = loop_lag_q;
        end
        10'h003: begin
          local_target = LocalLoopDrift0;
          local_value  = loop_drift0_q;
        end
        10'h004: begin
          local_target = LocalLoopFreq0;
          local_value  = loop_freq0_q;
        end
        10'h005: begin
          local_target = LocalLoopGainT;
          local_value  = loop_gain_t_q;
        end
        10'h006: begin
          local_target = LocalLoopGainP;
          local_value  = loop_gain_p_q;
        end
        10'h007: begin
          remote    = !apb_write;
          invalid   = apb_write;
          remote_op = OpReadSeed;
        end
        10'h008: begin
          remote    = !apb_write;
          invalid   = apb_write;
          remote_op = OpReadSeedFrame;
        end
        10'h009: begin
          remote    = 1'b1;
          remote_op = apb_write ? OpClearStatus : OpReadStatus;
        end
        10'h00A: begin
          remote    = 1'b1;
          remote_op = apb_write ? OpWriteFrame : OpReadFrame;
        end
        10'h00B: begin
          remote    = !apb_write;
          invalid   = apb_write;
          remote_op = OpReadPosition;
        end
        10'h00C: begin
          remote    = !apb_write;
          invalid   = apb_write;
          remote_op = OpReadPhase;
        end
        10'h00D: begin
          remote    = 1'b1;
          remote_op = apb_write ? OpClearLate : OpReadLate;
        end
        10'h100: begin
          local_target = LocalPowerAddr;
          local_value  = {23'd0, power_addr_q};
        end
        10'h101: begin
          remote      = !apb_write;
          invalid     = apb_write;
          remote_op   = OpReadPower;
          remote_data = {23'd0, power_addr_q};
        end
        default: begin
          invalid = 1'b1;
        end
      endcase
    end
  end

  assign settings_write = apb_write && (local_target inside {LocalLoopCtrl, LocalLoopLag, LocalLoopDrift0, LocalLoopFreq0, LocalLoopGainT, LocalLoopGainP, LocalLaneCfg});

  // Synchronize the acknowledge toggle and the clk_dsp side's link state
  pcc_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  pcc_sync #(.WIDTH(1)) u_link_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (link_ready),
    .q     (link_sync)
  );

  pcc_sync #(.WIDTH(1)) u_want_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (settings_wanted),
    .q     (want_sync)
  );

  // Settings and local reads complete at once unless a transfer is in flight.
  // An access that needs clk_dsp waits for the link, and ends with PSLVERR
  // when the link goes down under it or stays down for HoldLimit cycles.
  // Settings owed to the clk_dsp side leave at the first edge at which the
  // link is free, in the request of an access waiting then, which the
  // clk_dsp side executes after copying them, or else in a request of their
  // own. After rst_dsp_n the clk_dsp side asks for them, and they are sent
  // once the link is up unless none was written since presetn, since then
  // both sides hold the reset values.
  assign ack_match        = link_sync && (request_q == ack_sync);
  assign link_free        = ack_match && !transfer_open_q;
  assign settings_pending = resend_q || (want_sync && written_q);
  assign decode           = apb_sel && !waiting_q && (!apb_enable || !handled_q);
  assign local_done       = decode && !remote && !transfer_open_q;
  assign remote_issue     = decode && remote && link_free;
  assign remote_refuse    = decode && remote && !link_sync && (hold_count_q == HoldLimit);
  assign remote_done      = waiting_q && transfer_open_q && ack_match;
  assign remote_abort     = waiting_q && !link_sync;
  assign complete         = local_done || remote_refuse || remote_done || remote_abort;
  assign settings_issue   = link_free && ((local_done && settings_write) || settings_pending);
  assign issue            = remote_issue || settings_issue;

  // Settings writes, one clock gate a register. These enables are decoded
  // from the port in the setup phase and are not registered, because the
  // write lands at the end of that phase and pclk leaves about 9 ns after the
  // port's input budget. Every gate also opens while rst_apb_n is asserted,
  // so that an event simulator resets its flops when the reset starts low.
  assign reset_active      = !rst_apb_n;
  assign local_write       = local_done && apb_write;
  assign loop_lag_write    = local_write && (local_target == LocalLoopLag);
  assign loop_drift0_write = local_write && (local_target == LocalLoopDrift0);
  assign loop_freq0_write  = local_write && (local_target == LocalLoopFreq0);
  assign loop_gain_t_write = local_write && (local_target == LocalLoopGainT);
  assign loop_gain_p_write = local_write && (local_target == LocalLoopGainP);
  assign lane_config_write = (local_write && (local_target == LocalLaneCfg)) ? (4'b0001 << lane) : 4'd0;
  assign snap_addr_write   = (local_write && (local_target == LocalSnapAddr)) ? (4'b0001 << lane) : 4'd0;
  assign power_addr_write  = local_write && (local_target == LocalPowerAddr);

  // Loop enable
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      loop_enable_q <= 1'b0;
    end else if (local_write && (local_target == LocalLoopCtrl)) begin
      loop_enable_q <= apb_wdata[0];
    end
  end

  // Loop settings
  pcc_clock_gate u_gate_loop_lag (
    .clk         (pclk),
    .enable      (loop_lag_write || reset_active),
    .test_enable (scan_en),
    .gated_clk   (loop_lag_clk)
  );

  always_ff @(posedge loop_lag_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      loop_lag_q <= LoopLagReset;
    end else begin
      loop_lag_q <= apb_wdata;
    end
  end

  pcc_clock_gate u_gate_loop_drift0 (
    .clk         (pclk),
    .enable      (loop_drift0_write || reset_active),
    .test_enable (scan_en),
    .gated_clk   (loop_drift0_clk)
  );

  always_ff @(posedge loop_drift0_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      loop_drift0_q <= '0;
    end else begin
      loop_drift0_q <= apb_wdata;
    end
  end

  pcc_clock_gate u_gate_loop_freq0 (
    .clk         (pclk),
    .enable      (loop_freq0_write || reset_active),
    .test_enable (scan_en),
    .gated_clk   (loop_freq0_clk)
  );

  always_ff @(posedge loop_freq0_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      loop_freq0_q <= '0;
    end else begin
      loop_freq0_q <= apb_wdata;
    end
  end

  pcc_clock_gate u_gate_loop_gain_t (
    .clk         (pclk),
    .enable      (loop_gain_t_write || reset_active),
    .test_enable (scan_en),
    .gated_clk   (loop_gain_t_clk)
  );

  always_ff @(posedge loop_gain_t_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      loop_gain_t_q <= '0;
    end else begin
      loop_gain_t_q <= apb_wdata;
    end
  end

  pcc_clock_gate u_gate_loop_gain_p (
    .clk         (pclk),
    .enable      (loop_gain_p_write || reset_active),
    .test_enable (scan_en),
    .gated_clk   (loop_gain_p_clk)
  );

  always_ff @(posedge loop_gain_p_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      loop_gain_p_q <= '0;
    end else begin
      loop_gain_p_q <= apb_wdata;
    end
  end

  // Lane settings and snapshot addresses
  for (genvar lane_index = 0; lane_index < 4; lane_index++) begin : g_lane
    pcc_clock_gate u_gate_lane_config (
      .clk         (pclk),
      .enable      (lane_config_write[lane_index] || reset_active),
      .test_enable (scan_en),
      .gated_clk   (lane_config_clk[lane_index])
    );

    always_ff @(posedge lane_config_clk[lane_index] or negedge rst_apb_n) begin
      if (!rst_apb_n) begin
        lane_mu_q[lane_index]       <= '0;
        lane_main_tap_q[lane_index] <= LaneMainTapReset;
      end else begin
        lane_mu_q[lane_index]       <= apb_wdata[4:0];
        lane_main_tap_q[lane_index] <= apb_wdata[12:8];
      end
    end

    pcc_clock_gate u_gate_snap_addr (
      .clk         (pclk),
      .enable      (snap_addr_write[lane_index] || reset_active),
      .test_enable (scan_en),
      .gated_clk   (snap_addr_clk[lane_index])
    );

    always_ff @(posedge snap_addr_clk[lane_index] or negedge rst_apb_n) begin
      if (!rst_apb_n) begin
        snap_addr_q[lane_index] <= '0;
      end else begin
        snap_addr_q[lane_index] <= apb_wdata[8:0];
      end
    end
  end

  // Power read address
  pcc_clock_gate u_gate_power_addr (
    .clk         (pclk),
    .enable      (power_addr_write || reset_active),
    .test_enable (scan_en),
    .gated_clk   (power_addr_clk)
  );

  always_ff @(posedge power_addr_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      power_addr_q <= '0;
    end else begin
      power_addr_q <= apb_wdata[8:0];
    end
  end

  // Request toggle
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_alive_q <= 1'b0;
      request_q   <= 1'b0;
    end else begin
      apb_alive_q <= 1'b1;
      if (issue) begin
        request_q <= !request_q;
      end
    end
  end

  // The held operation, its settings flag, lane, data and settings have no
  // reset, so that presetn never changes them under a request that the
  // clk_dsp side may still take. A request that presetn withdraws is dropped
  // there.
  always_ff @(posedge pclk) begin
    if (issue) begin
      hold_op_q   <= remote_issue ? remote_op : OpSettings;
      hold_copy_q <= settings_issue;
    end
  end

  // Hold the lane and data of a remote access
  pcc_clock_gate u_gate_hold (
    .clk         (pclk),
    .enable      (remote_issue),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_lane_q <= lane;
    hold_data_q <= remote_data;
  end

  // Hold the settings of a request that carries them, with the write that
  // issues it
  pcc_clock_gate u_gate_hold_settings (
    .clk         (pclk),
    .enable      (settings_issue),
    .test_enable (scan_en),
    .gated_clk   (hold_settings_clk)
  );

  always_ff @(posedge hold_settings_clk) begin
    hold_enable_q <= (local_write && (local_target == LocalLoopCtrl)) ? apb_wdata[0] : loop_enable_q;
    hold_lag_q    <= loop_lag_write ? apb_wdata : loop_lag_q;
    hold_drift0_q <= loop_drift0_write ? apb_wdata : loop_drift0_q;
    hold_freq0_q  <= loop_freq0_write ? apb_wdata : loop_freq0_q;
    hold_gain_t_q <= loop_gain_t_write ? apb_wdata : loop_gain_t_q;
    hold_gain_p_q <= loop_gain_p_write ? apb_wdata : loop_gain_p_q;
    for (int index = 0; index < 4; index++) begin
      hold_mu_q[index]       <= lane_config_write[index] ? apb_wdata[4:0] : lane_mu_q[index];
      hold_main_tap_q[index] <= lane_config_write[index] ? apb_wdata[12:8] : lane_main_tap_q[index];
    end
  end

  // Track the transfer in flight. A settings write made while the link is
  // down is sent once the link is back.
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      transfer_open_q <= 1'b0;
      resend_q        <= 1'b0;
      written_q       <= 1'b0;
    end else begin
      if (issue) begin
        transfer_open_q <= 1'b1;
      end else if (ack_match || !link_sync) begin
        transfer_open_q <= 1'b0;
      end
      if (settings_issue) begin
        resend_q <= 1'b0;
      end else if (local_done && settings_write) begin
        resend_q <= 1'b1;
      end
      if (local_done && settings_write) begin
        written_q <= 1'b1;
      end
    end
  end

  // Access state
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      waiting_q    <= 1'b0;
      handled_q    <= 1'b0;
      hold_count_q <= '0;
    end else begin
      if (remote_issue) begin
        waiting_q <= 1'b1;
      end else if (remote_done || remote_abort) begin
        waiting_q <= 1'b0;
      end
      if (complete) begin
        handled_q <= 1'b1;
      end else if (!(apb_sel && apb_enable)) begin
        handled_q <= 1'b0;
      end
      if (!(decode && remote && !link_free)) begin
        hold_count_q <= '0;
      end else if (hold_count_q != HoldLimit) begin
        hold_count_q <= hold_count_q + 4'd1;
      end
    end
  end

  // Response, registered for the port budget
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      ready_q  <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q  <= '0;
    end else begin
      ready_q  <= complete;
      slverr_q <= (local_done && invalid) || remote_refuse || remote_abort || (remote_done && response_error);
      rdata_q  <= (local_done && !apb_write) ? local_value : remote_done ? response_data : 32'd0;
    end
  end

  assign apb_ready  = ready_q;
  assign apb_slverr = slverr_q;
  assign apb_rdata  = rdata_q;

  // clk_dsp side
  pcc_regs_dsp u_dsp_side (
    .clk               (clk_dsp),
    .rst_n             (rst_dsp_n),
    .settled           (dsp_settled),
    .scan_en           (scan_en),
    .request_toggle    (request_q),
    .apb_alive         (apb_alive_q),
    .hold_op           (hold_op_q),
    .hold_copy         (hold_copy_q),
    .hold_lane         (hold_lane_q),
    .hold_data         (hold_data_q),
    .ack_toggle        (ack_toggle),
    .link_ready        (link_ready),
    .response_data     (response_data),
    .response_error    (response_error),
    .settings_wanted   (settings_wanted),
    .set_loop_enable   (hold_enable_q),
    .set_loop_lag      (hold_lag_q),
    .set_loop_drift0   (hold_drift0_q),
    .set_loop_freq0    (hold_freq0_q),
    .set_loop_gain_t   (hold_gain_t_q),
    .set_loop_gain_p   (hold_gain_p_q),
    .set_lane_mu       (hold_mu_q),
    .set_lane_main_tap (hold_main_tap_q),
    .cfg_enable        (cfg_enable),
    .cfg_lag           (cfg_lag),
    .cfg_drift0        (cfg_drift0),
    .cfg_freq0         (cfg_freq0),
    .cfg_gain_t        (cfg_gain_t),
    .cfg_gain_p        (cfg_gain_p),
    .cfg_mu            (cfg_mu),
    .cfg_main_tap      (cfg_main_tap),
    .stat_running      (stat_running),
    .stat_window_ok    (stat_window_ok),
    .stat_window_error (stat_window_error),
    .stat_seed         (stat_seed),
    .stat_seed_frame   (stat_seed_frame),
    .stat_position     (stat_position),
    .stat_phase        (stat_phase),
    .ref_locked        (ref_locked),
    .ref_order_error   (ref_order_error),
    .frame_count       (frame_count),
    .command_open      (command_open),
    .lane_open         (lane_open),
    .lane_in_reset     (lane_in_reset),
    .lane_state        (lane_state),
    .lane_command      (lane_command),
    .lane_stamp        (lane_stamp),
    .lane_discard      (lane_discard),
    .late_set          (late_set),
    .lane_busy         (lane_busy),
    .command_write     (command_write),
    .stamp_write       (stamp_write),
    .frame_write       (frame_write),
    .write_data        (write_data),
    .snap_arm          (snap_arm),
    .snap_req          (snap_req),
    .snap_addr         (snap_addr),
    .snap_rdata        (snap_rdata),
    .snap_ack          (snap_ack),
    .snap_busy         (snap_busy),
    .snap_done         (snap_done),
    .power_req         (power_req),
    .power_addr        (power_addr),
    .power_rdata       (power_rdata),
    .power_ack         (power_ack)
  );

endmodule
