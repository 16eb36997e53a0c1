// Lockstep bench with planted differences around a settle window

module pcc_lockstep_plant_tb;

  timeunit 1ns;
  timeprecision 1ps;

  pcc_lockstep_tb u_lockstep ();

  string       plant = "";
  logic [31:0] planted;
  logic        planted_bit;

  // Plant a value and then an unknown in the lane 2 register state_drift,
  // which has no reset and loads at every frame edge and in every cycle of a
  // reset. It is read only in phase 0, after the next load, so the plant
  // reaches no port.
  task automatic plant_drift(string where);
    planted = ~u_lockstep.u_bench.dut.u_lane2.state_drift;
    force u_lockstep.u_bench.dut.u_lane2.state_drift = planted;
    $display("CASE %s: u_lane2.state_drift forced to %h at %0.3f ns", where, planted, $realtime);
    repeat (2) @(posedge u_lockstep.u_bench.dut.u_lane2.clk_lane);
    release u_lockstep.u_bench.dut.u_lane2.state_drift;
    force u_lockstep.u_bench.dut.u_lane2.state_drift = 'x;
    $display("CASE %s: u_lane2.state_drift forced unknown at %0.3f ns", where, $realtime);
    repeat (2) @(posedge u_lockstep.u_bench.dut.u_lane2.clk_lane);
    release u_lockstep.u_bench.dut.u_lane2.state_drift;
    $display("CASE %s: u_lane2.state_drift released at %0.3f ns", where, $realtime);
  endtask

  // Wait for phase 1 of a running frame of lane 2, so that the plant ends
  // before the load at the frame edge
  task automatic wait_running_frame(realtime after);
    #(after);
    @(posedge u_lockstep.u_bench.dut.u_lane2.clk_lane iff u_lockstep.u_bench.dut.u_lane2.phase == 4'd1);
  endtask

  // Wait for the fourth lane 2 clock in the reset that rst_dsp_n brings mid-run
  task automatic wait_lane_reset();
    #1000.0;
    @(negedge u_lockstep.u_bench.dut.u_lane2.rst_n);
    repeat (4) @(posedge u_lockstep.u_bench.dut.u_lane2.clk_lane);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    case (plant)

      // Inside the window of the lane reset that rst_dsp_n brings mid-run
      "inside": begin
        wait_lane_reset();
        plant_drift("inside");
      end

      // The same plant in a running frame, far from every reset
      "outside": begin
        wait_running_frame(20000.0);
        plant_drift("outside");
      end

      // An unknown in the reference alone, in a running frame
      "reference": begin
        wait_running_frame(20000.0);
        force u_lockstep.u_reference.u_lane2.state_drift = 'x;
        $display("CASE reference: u_reference.u_lane2.state_drift forced unknown at %0.3f ns", $realtime);
        repeat (4) @(posedge u_lockstep.u_bench.dut.u_lane2.clk_lane);
        release u_lockstep.u_reference.u_lane2.state_drift;
        $display("CASE reference: u_reference.u_lane2.state_drift released at %0.3f ns", $realtime);
      end

      // A register with reset, inside the same window as the first plant
      "reset": begin
        wait_lane_reset();
        planted_bit = ~u_lockstep.u_bench.dut.u_lane2.state_valid;
        force u_lockstep.u_bench.dut.u_lane2.state_valid = planted_bit;
        $display("CASE reset: u_lane2.state_valid inverted at %0.3f ns", $realtime);
        repeat (2) @(posedge u_lockstep.u_bench.dut.u_lane2.clk_lane);
        release u_lockstep.u_bench.dut.u_lane2.state_valid;
        $display("CASE reset: u_lane2.state_valid released at %0.3f ns", $realtime);
      end

      // A lane port, inside the same window as the first plant
      "port": begin
        wait_lane_reset();
        planted_bit = ~u_lockstep.u_bench.dut.u_lane2.stat_idle;
        force u_lockstep.u_bench.dut.u_lane2.stat_idle = planted_bit;
        $display("CASE port: u_lane2.stat_idle inverted at %0.3f ns", $realtime);
        repeat (2) @(posedge u_lockstep.u_bench.dut.u_lane2.clk_lane);
        release u_lockstep.u_bench.dut.u_lane2.stat_idle;
        $display("CASE port: u_lane2.stat_idle released at %0.3f ns", $realtime);
      end

      default: $fatal(1, "CASE no plant named '%s'", plant);
    endcase
  end

endmodule
