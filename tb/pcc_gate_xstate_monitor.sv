// Clock gate start monitor

module pcc_gate_xstate_monitor (
  input wire clk,
  input wire enable,
  input wire test_enable,
  input wire gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DETAIL_LIMIT = 3;

  string   gate_path;
  bit      fallen = 1'b0;
  realtime first_fall = 0.0;
  logic    enable_at_fall = 1'bx;
  logic    test_enable_at_fall = 1'bx;
  longint  samples = 0;
  longint  unknown = 0;
  longint  clock_unknown = 0;
  longint  unknown_before = 0;
  realtime first_unknown = 0.0;

  // Name the gate, not this monitor
  initial begin
    string path;
    int    cut;
    path = $sformatf("%m");
    cut = path.len();
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        cut = index;
        break;
      end
    end
    gate_path = path.substr(0, cut - 1);
  end

  function automatic void judge(logic value, string moment);
    samples++;
    if (!$isunknown(value)) begin
      return;
    end
    if (unknown == 0) begin
      first_unknown = $realtime;
    end
    unknown++;
    if (unknown <= DETAIL_LIMIT) begin
      $display("GATE unknown gated_clk %b %s at %0.3f ns in %s", value, moment, $realtime, gate_path);
    end
  endfunction

  // Arm at the first change of clk to 0 after time 0. A clock taken from
  // another gate's output changes from x to 0 at time 0, which is no edge,
  // and arming there would count the first unknown high phase of the gate
  // upstream against this one.
  always @(clk) begin
    if (fallen) begin
      if ($isunknown(clk)) begin
        clock_unknown++;
      end

      // Judge the phase that this edge ends, as it stood before the edge
      judge($sampled(gated_clk), "before a clock edge");
    end else if (clk === 1'b0 && $realtime > 0.0) begin
      fallen = 1'b1;
      first_fall = $realtime;
      enable_at_fall = enable;
      test_enable_at_fall = test_enable;
      if ($isunknown({enable, test_enable})) begin
        $display("GATE unknown enable %b test_enable %b at first fall %0.3f ns in %s", enable, test_enable,
                 $realtime, gate_path);
      end
    end
  end

  // Count unknowns before the first fall as well, to show that the start is simulated in four states
  always @(gated_clk) begin
    if (fallen) begin
      judge(gated_clk, "on a change");
    end else if ($isunknown(gated_clk)) begin
      unknown_before++;
    end
  end

  final begin
    string line;
    if (fallen) begin
      judge(gated_clk, "at the end");
    end
    line = $sformatf("GATE result %s fell %0d first_fall_ns %0.3f enable %b test_enable %b unknown_before_fall %0d",
                     gate_path, fallen, first_fall, enable_at_fall, test_enable_at_fall, unknown_before);
    line = {line, $sformatf(" samples %0d unknown %0d first_unknown_ns %0.3f clock_unknown %0d", samples, unknown,
                            first_unknown, clock_unknown)};
    $display("%s", line);
  end

endmodule
