// Bench with clock gate start monitors

module pcc_gate_start_tb;

  timeunit 1ns;
  timeprecision 1ps;

  pcc_checks_tb u_checks ();

  // Watch every clock gate of the design, whatever its name
  bind pcc_clock_gate pcc_gate_xstate_monitor u_start_monitor (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  string start_level = "low";

  // Wait for an absolute time as the bench does, so that both round alike
  task automatic wait_until(realtime target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  initial begin
    void'($value$plusargs("clocks_start=%s", start_level));
    if (start_level != "low" && start_level != "high") begin
      $error("GATE cannot use +clocks_start=%s, give low or high", start_level);
      $finish;
    end

    // Hold the clocks high from time 0
    if (start_level == "high") begin
      force u_checks.u_bench.clk_dsp = 1'b1;
      force u_checks.u_bench.clk_ref = 1'b1;
      force u_checks.u_bench.pclk = 1'b1;
    end
    $display("GATE clocks start %s: clk_dsp %b clk_ref %b pclk %b", start_level, u_checks.u_bench.clk_dsp,
             u_checks.u_bench.clk_ref, u_checks.u_bench.pclk);

    // Release each clock at the bench's own first rising edge. From then on
    // the waveform is the bench's, since the forced level equals the level it
    // drives at that edge.
    if (start_level == "high") begin
      wait (u_checks.u_bench.setup_done);
      fork
        begin
          wait_until(0.5 * u_checks.u_bench.period_ns);
          release u_checks.u_bench.clk_dsp;
          $display("GATE released clk_dsp at %0.3f ns", $realtime);
          @(negedge u_checks.u_bench.clk_dsp);
          $display("GATE first fall of clk_dsp at %0.3f ns", $realtime);
        end
        begin
          wait_until(u_checks.u_bench.period_ns);
          release u_checks.u_bench.clk_ref;
          $display("GATE released clk_ref at %0.3f ns", $realtime);
          @(negedge u_checks.u_bench.clk_ref);
          $display("GATE first fall of clk_ref at %0.3f ns", $realtime);
        end
        begin
          wait_until(u_checks.u_bench.PCLK_OFFSET);
          release u_checks.u_bench.pclk;
          $display("GATE released pclk at %0.3f ns", $realtime);
          @(negedge u_checks.u_bench.pclk);
          $display("GATE first fall of pclk at %0.3f ns", $realtime);
        end
      join
    end
  end

endmodule
