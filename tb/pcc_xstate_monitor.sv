// Unknown control outputs after reset

module pcc_xstate_monitor #(
  parameter int LANES = 4
) (
  input wire                clk_dsp,
  input wire                pclk,
  input wire                rst_dsp_n,
  input wire                presetn,
  input wire [LANES-1:0]    out_valid,
  input wire [24*LANES-1:0] out_data,
  input wire                apb_ready,
  input wire                apb_slverr,
  input wire [LANES-1:0]    corr_valid,
  input wire [LANES-1:0]    stat_idle,
  input wire [LANES-1:0]    stat_snap_busy,
  input wire [LANES-1:0]    stat_snap_done,
  input wire [LANES-1:0]    snap_ack
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DETAIL_LIMIT = 20;
  localparam int FRAME_CYCLES = 12;

  // Signals in the order of the result lines
  localparam int SIGNALS = 7 * LANES + 2;

  string   signal_name [SIGNALS];
  longint  checked [SIGNALS];
  longint  unknown [SIGNALS];
  realtime first_unknown [SIGNALS];
  bit      data_armed [LANES];
  longint  data_unknown_before [LANES];
  bit      dsp_released = 1'b0;
  bit      apb_released = 1'b0;
  longint  dsp_cycles = 0;
  longint  stop_frames = 0;
  int      reports = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      signal_name[lane] = $sformatf("lane%0d_out_valid", lane);
      signal_name[LANES + lane] = $sformatf("lane%0d_out_data", lane);
      signal_name[2 * LANES + lane] = $sformatf("u_lane%0d.corr_valid", lane);
      signal_name[3 * LANES + lane] = $sformatf("u_lane%0d.stat_idle", lane);
      signal_name[4 * LANES + lane] = $sformatf("u_lane%0d.stat_snap_busy", lane);
      signal_name[5 * LANES + lane] = $sformatf("u_lane%0d.stat_snap_done", lane);
      signal_name[6 * LANES + lane] = $sformatf("u_lane%0d.snap_ack", lane);
      data_armed[lane] = 1'b0;
      data_unknown_before[lane] = 0;
    end
    signal_name[7 * LANES] = "apb_ready";
    signal_name[7 * LANES + 1] = "apb_slverr";
    for (int index = 0; index < SIGNALS; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
    void'($value$plusargs("xstate_frames=%d", stop_frames));
    $display("XSTATE monitoring %0d outputs%s", SIGNALS,
             stop_frames > 0 ? $sformatf(", stopping %0d frames after rst_dsp_n", stop_frames) : "");
  end

  function automatic void judge(int index, logic [23:0] value);
    checked[index]++;
    if (!$isunknown(value)) begin
      return;
    end
    if (unknown[index] == 0) begin
      first_unknown[index] = $realtime;
    end
    unknown[index]++;
    reports++;
    if (reports <= DETAIL_LIMIT) begin
      $display("XSTATE unknown %s %h at %0.3f ns", signal_name[index], value, $realtime);
    end
  endfunction

  // clk_dsp outputs, settled at the falling edge, from the first release of rst_dsp_n
  always @(negedge clk_dsp) begin
    logic [23:0] data;
    if (rst_dsp_n === 1'b1) begin
      dsp_released = 1'b1;
    end
    if (dsp_released) begin
      dsp_cycles++;
      for (int lane = 0; lane < LANES; lane++) begin
        data = out_data[24 * lane +: 24];
        judge(lane, 24'(out_valid[lane]));
        judge(2 * LANES + lane, 24'(corr_valid[lane]));
        judge(3 * LANES + lane, 24'(stat_idle[lane]));
        judge(4 * LANES + lane, 24'(stat_snap_busy[lane]));
        judge(5 * LANES + lane, 24'(stat_snap_done[lane]));
        judge(6 * LANES + lane, 24'(snap_ack[lane]));

        // The data output counts once the window and history have given a valid sample
        if (out_valid[lane] === 1'b1 && !data_armed[lane]) begin
          data_armed[lane] = 1'b1;
          $display("XSTATE lane %0d first valid output at %0.3f ns", lane, $realtime);
        end
        if (data_armed[lane]) begin
          judge(LANES + lane, data);
        end else if ($isunknown(data)) begin
          data_unknown_before[lane]++;
        end
      end
      if (stop_frames > 0 && dsp_cycles >= stop_frames * FRAME_CYCLES) begin
        $display("XSTATE stretch of %0d frames complete", stop_frames);
        $finish;
      end
    end
  end

  // APB outputs from the first release of presetn
  always @(negedge pclk) begin
    if (presetn === 1'b1) begin
      apb_released = 1'b1;
    end
    if (apb_released) begin
      judge(7 * LANES, 24'(apb_ready));
      judge(7 * LANES + 1, 24'(apb_slverr));
    end
  end

  final begin
    for (int index = 0; index < SIGNALS; index++) begin
      $display("XSTATE result %s checked %0d unknown %0d first_ns %0.3f", signal_name[index], checked[index],
               unknown[index], first_unknown[index]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("XSTATE data lane %0d valid_seen %0d unknown_before_valid %0d", lane, data_armed[lane],
               data_unknown_before[lane]);
    end
    $display("XSTATE end at %0.3f ns after %0d clk_dsp cycles", $realtime, dsp_cycles);
  end

endmodule
