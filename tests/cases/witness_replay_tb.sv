// Replay of a proof's witness on the top

`timescale 1ns/1ps

module witness_replay_tb;

  logic [23:0] lane0_in_data;
  logic        lane0_in_valid;
  logic [23:0] lane0_out_data;
  logic        lane0_out_valid;
  logic [23:0] lane1_in_data;
  logic        lane1_in_valid;
  logic [23:0] lane1_out_data;
  logic        lane1_out_valid;
  logic [23:0] lane2_in_data;
  logic        lane2_in_valid;
  logic [23:0] lane2_out_data;
  logic        lane2_out_valid;
  logic [23:0] lane3_in_data;
  logic        lane3_in_valid;
  logic [23:0] lane3_out_data;
  logic        lane3_out_valid;
  logic [23:0] ref_data;
  logic [1:0]  ref_carrier;
  logic        ref_valid;
  logic        clk_ref;
  logic        rst_ref_n;
  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        pclk;
  logic        presetn;
  logic        clk_dsp;
  logic        rst_dsp_n;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  tridymite_pcc dut (.*);

  `include "witness_columns.svh"

  integer trace;
  bit     clocks_first;

  // Write one tick of every compare point
  task automatic write_tick(int tick);
    $fwrite(trace, "tick %0d", tick);
    $fwrite(trace, " %h %h %h %h %h", dut.u_fusion.u_power_reference.u_macro.A_MEN,
            dut.u_fusion.u_power_reference.u_macro.A_WEN, dut.u_fusion.u_power_reference.u_macro.A_REN,
            dut.u_fusion.u_power_reference.u_macro.A_ADDR, dut.u_fusion.u_power_reference.u_macro.A_DIN);
    $fwrite(trace, " %h %h %h %h %h", dut.u_fusion.u_power_residual.u_macro.A_MEN,
            dut.u_fusion.u_power_residual.u_macro.A_WEN, dut.u_fusion.u_power_residual.u_macro.A_REN,
            dut.u_fusion.u_power_residual.u_macro.A_ADDR, dut.u_fusion.u_power_residual.u_macro.A_DIN);
    $fwrite(trace, " %h %h %h %h %h %h %h %h %h %h %h %h", lane0_out_data, lane0_out_valid, lane1_out_data,
            lane1_out_valid, lane2_out_data, lane2_out_valid, lane3_out_data, lane3_out_valid, apb_rdata,
            apb_ready, apb_slverr, scan_out);
    $fwrite(trace, " %h %h %h %h %h %h %h %h", dut.u_lane0.clk_lane, dut.u_lane0.rst_lane_n, dut.u_lane0.frame_start,
            dut.u_lane0.loop_position, dut.u_lane0.loop_drift, dut.u_lane0.loop_phase, dut.u_lane0.loop_freq,
            dut.u_lane0.loop_valid);
    $fwrite(trace, " %h %h %h %h %h %h %h %h %h %h %h", dut.u_lane0.ref_data, dut.u_lane0.ref_addr, dut.u_lane0.rst_ref_n,
            dut.u_lane0.cfg_mu, dut.u_lane0.cfg_main_tap, dut.u_lane0.snap_addr, dut.u_lane0.in_data,
            dut.u_lane1.in_data, dut.u_lane2.in_data, dut.u_lane3.in_data, dut.u_lane0.scan_in);
    $fwrite(trace, " %h%h%h%h %h%h%h%h %h%h%h%h %h%h%h%h %h%h%h%h %h%h%h%h %h%h%h%h",
            dut.u_lane3.clk_lane, dut.u_lane2.clk_lane, dut.u_lane1.clk_lane, dut.u_lane0.clk_lane,
            dut.u_lane3.rst_lane_n, dut.u_lane2.rst_lane_n, dut.u_lane1.rst_lane_n, dut.u_lane0.rst_lane_n,
            dut.u_lane3.in_valid, dut.u_lane2.in_valid, dut.u_lane1.in_valid, dut.u_lane0.in_valid,
            dut.u_lane3.ref_valid, dut.u_lane2.ref_valid, dut.u_lane1.ref_valid, dut.u_lane0.ref_valid,
            dut.u_lane3.cfg_run, dut.u_lane2.cfg_run, dut.u_lane1.cfg_run, dut.u_lane0.cfg_run,
            dut.u_lane3.snap_arm, dut.u_lane2.snap_arm, dut.u_lane1.snap_arm, dut.u_lane0.snap_arm,
            dut.u_lane3.snap_req, dut.u_lane2.snap_req, dut.u_lane1.snap_req, dut.u_lane0.snap_req);
    $fwrite(trace, "\n");
  endtask

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "FAIL witness_replay no +trace=FILE");
    end
    clocks_first = $test$plusargs("clocks_first");
    trace = $fopen(path, "w");
    $fwrite(trace, "columns reference.men reference.wen reference.ren reference.addr reference.din");
    $fwrite(trace, " residual.men residual.wen residual.ren residual.addr residual.din");
    $fwrite(trace, " lane0_out_data lane0_out_valid lane1_out_data lane1_out_valid lane2_out_data lane2_out_valid");
    $fwrite(trace, " lane3_out_data lane3_out_valid apb_rdata apb_ready apb_slverr scan_out");
    $fwrite(trace, " clk_lane0 rst_lane_n0 frame_start loop_position loop_drift loop_phase loop_freq loop_valid");
    $fwrite(trace, " ref_data ref_addr rst_ref_lane cfg_mu cfg_main_tap snap_addr lane0_in lane1_in lane2_in lane3_in scan_in0");
    $fwrite(trace, " clk_lane rst_lane_n lane_in_valid ref_valid cfg_run snap_arm snap_req\n");
    $display("witness_replay: %0d ticks, %s first", LastTick + 1, clocks_first ? "clocks" : "inputs");

    // Force the boxes' outputs to follow the tick
    force_outputs();

    // Step through the ticks, the clocks and the other inputs apart
    for (int tick = 0; tick <= LastTick; tick++) begin
      if (clocks_first) begin
        drive_clocks(tick);
        #3;
        current_tick = tick;
        drive_inputs(tick);
      end else begin
        current_tick = tick;
        drive_inputs(tick);
        #3;
        drive_clocks(tick);
      end
      if (tick == ReleaseTick) begin
        #1;
        deposit_start();
        #2;
      end else begin
        #3;
      end
      write_tick(tick);
      #4;
      if (tick % 500 == 0) begin
        $display("witness_replay: tick %0d", tick);
      end
    end
    $fclose(trace);
    $display("witness_replay: trace in %s", path);
    $finish;
  end

endmodule
