// Window depth of both lockstep designs

module pcc_lockstep_window_probe;

  // Print the window's address width in each design, as simulated
  initial begin
    $display("WINDOW design %0d address bits, reference %0d address bits",
             $bits(pcc_lockstep_tb.u_bench.dut.u_lane0.u_refwin.u_window.wr_addr),
             $bits(pcc_lockstep_tb.u_reference.u_lane0.u_refwin.u_window.wr_addr));
  end

endmodule

bind pcc_lockstep_tb pcc_lockstep_window_probe u_window_probe ();
