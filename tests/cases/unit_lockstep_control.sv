// Clock and reset controller in lockstep with an earlier release's

`timescale 1ns/1ps

module unit_lockstep_control;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #4 clk = ~clk;
  always #10 pclk = ~pclk;

  logic [3:0]  lane_in_valid;
  logic [3:0]  lane_idle;
  logic [3:0]  lane_busy;
  logic [3:0]  command_write;
  logic [3:0]  stamp_write;
  logic        frame_write;
  logic [31:0] write_data;

  // Outputs of the design and of the reference, in the same order
  logic [355:0] design_out;
  logic [355:0] reference_out;

  pcc_clock_reset u_design (
    .clk_dsp        (clk),
    .rst_dsp_n      (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .rst_dsp_sync_n (design_out[0]),
    .rst_apb_sync_n (),
    .dsp_settled    (design_out[1]),
    .phase          (design_out[5:2]),
    .frame_count    (design_out[37:6]),
    .frame_start    (design_out[38]),
    .command_open   (design_out[39]),
    .clk_lane       (),
    .rst_lane_n     (design_out[43:40]),
    .lane_cfg_run   (design_out[47:44]),
    .lane_run       (design_out[51:48]),
    .lane_in_valid  (lane_in_valid),
    .lane_idle      (lane_idle),
    .lane_busy      (lane_busy),
    .lane_open      (design_out[55:52]),
    .lane_in_reset  (design_out[59:56]),
    .lane_state     (design_out[67:60]),
    .lane_command   (design_out[75:68]),
    .lane_stamp     (design_out[203:76]),
    .lane_discard   (design_out[331:204]),
    .late_set       (design_out[335:332]),
    .command_write  (command_write),
    .stamp_write    (stamp_write),
    .frame_write    (frame_write),
    .write_data     (write_data)
  );

  pcc_clock_reset_reference u_reference (
    .clk_dsp        (clk),
    .rst_dsp_n      (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .rst_dsp_sync_n (reference_out[0]),
    .rst_apb_sync_n (),
    .dsp_settled    (reference_out[1]),
    .phase          (reference_out[5:2]),
    .frame_count    (reference_out[37:6]),
    .frame_start    (reference_out[38]),
    .command_open   (reference_out[39]),
    .clk_lane       (),
    .rst_lane_n     (reference_out[43:40]),
    .lane_cfg_run   (reference_out[47:44]),
    .lane_run       (reference_out[51:48]),
    .lane_in_valid  (lane_in_valid),
    .lane_idle      (lane_idle),
    .lane_busy      (lane_busy),
    .lane_open      (reference_out[55:52]),
    .lane_in_reset  (reference_out[59:56]),
    .lane_state     (reference_out[67:60]),
    .lane_command   (reference_out[75:68]),
    .lane_stamp     (reference_out[203:76]),
    .lane_discard   (reference_out[331:204]),
    .late_set       (reference_out[335:332]),
    .command_write  (command_write),
    .stamp_write    (stamp_write),
    .frame_write    (frame_write),
    .write_data     (write_data)
  );

  // The lane gates' enables, which the gated clocks show only as pulses
  assign design_out[355:336] = {16'd0, u_design.gate_enable};
  assign reference_out[355:336] = {16'd0, u_reference.gate_enable};

  int unsigned seed;
  int unsigned cycles;
  int unsigned differences = 0;
  int unsigned lates = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    void'($urandom(seed));
    lane_in_valid = '0;
    lane_idle = 4'hf;
    lane_busy = '0;
    command_write = '0;
    stamp_write = '0;
    frame_write = 1'b0;
    write_data = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("unit lockstep of the clock and reset controller, seed %0d, %0d cycles", seed, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      lane_in_valid = 4'($urandom);
      lane_idle = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'hf;
      lane_busy = ($urandom_range(0, 20) == 0) ? 4'($urandom) : 4'h0;
      command_write = '0;
      stamp_write = '0;
      frame_write = 1'b0;

      // Write stamps near the frame count, and commands and frame numbers
      // in phases 0 to 7 only, as the bridge does
      case ($urandom_range(0, 40))
        0: begin
          stamp_write = 4'b0001 << $urandom_range(0, 3);
          if ($urandom_range(0, 3) == 0) begin
            write_data = $urandom;
          end else begin
            write_data = reference_out[37:6] + 32'($urandom_range(0, 8)) - 32'd3;
          end
        end
        1: begin
          if (reference_out[39]) begin
            command_write = 4'b0001 << $urandom_range(0, 3);
            write_data = 32'($urandom_range(0, 3));
          end
        end
        2: begin
          if (reference_out[39] && ($urandom_range(0, 20) == 0)) begin
            frame_write = 1'b1;
            write_data = ($urandom_range(0, 1) == 0) ? $urandom : 32'hffff_fff0 + 32'($urandom_range(0, 31));
          end
        end
        default: ;
      endcase

      // Reset both now and then
      if ($urandom_range(0, 99999) == 0) begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    end

    $display("lockstep: %0d cycles with a late command, %0d differing cycles", lates, differences);
    if (differences == 0) begin
      $display("PASS unit_lockstep_control seed %0d", seed);
    end else begin
      $display("FAIL unit_lockstep_control seed %0d, %0d differing cycles", seed, differences);
    end
    $finish;
  end

  // Compare just before each rising edge
  always @(negedge clk) begin
    if (reference_out[335:332] != '0) begin
      lates++;
    end
    if (design_out !== reference_out) begin
      differences++;
      if (differences <= 5) begin
        $display("DIFFERENCE at %0t ns, phase %0d: design %h, reference %h", $time, reference_out[5:2], design_out, reference_out);
      end
    end
  end

endmodule
