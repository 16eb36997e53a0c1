// Lane clock pulse monitor

module pcc_lane_clock_monitor #(
  parameter int LANES = 4
) (
  input wire             rst_dsp_n,
  input wire [LANES-1:0] lane_clock
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DETAIL_LIMIT = 10;

  // Edges are placed to 1 ps, so a whole half period may read 1 ps short
  localparam real TOLERANCE = 0.001;

  real     period_ns = 8.6805;
  real     limit_ns;
  realtime last_rise [LANES];
  realtime last_fall [LANES];
  bit      risen [LANES];
  bit      fallen [LANES];
  int      pulses [LANES];
  int      lows [LANES];
  int      stops [LANES];
  int      short_pulses [LANES];
  int      unknown_edges [LANES];
  real     shortest_high [LANES];
  real     shortest_low [LANES];
  real     shortest_stop [LANES];
  real     longest_stop [LANES];
  int      reports = 0;
  bit      armed = 1'b0;
  int      edges_before = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    limit_ns = period_ns / 2.0 - TOLERANCE;
    for (int lane = 0; lane < LANES; lane++) begin
      risen[lane] = 1'b0;
      fallen[lane] = 1'b0;
      pulses[lane] = 0;
      lows[lane] = 0;
      stops[lane] = 0;
      short_pulses[lane] = 0;
      unknown_edges[lane] = 0;
      shortest_high[lane] = 1.0e9;
      shortest_low[lane] = 1.0e9;
      shortest_stop[lane] = 1.0e9;
      longest_stop[lane] = 0.0;
    end
    $display("PULSE monitoring %0d lane clocks, half period %0.4f ns, limit %0.4f ns", LANES, period_ns / 2.0, limit_ns);
  end

  function automatic void short_pulse(int lane, string level, real width);
    short_pulses[lane]++;
    reports++;
    if (reports <= DETAIL_LIMIT) begin
      $display("PULSE short %s pulse on lane %0d: %0.4f ns ending at %0.3f ns", level, lane, width, $realtime);
    end
  endfunction

  // Judge pulses from the first release of rst_dsp_n on. Before it the gate
  // enables are unknown in simulation, so the first edge can read x.
  always @(rst_dsp_n) begin
    if (rst_dsp_n === 1'b1 && !armed) begin
      armed = 1'b1;
      $display("PULSE armed at %0.3f ns, %0d lane clock edges before", $realtime, edges_before);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : watch

    // Measure each phase from the edge that began it
    always @(lane_clock[lane]) begin
      real width;
      if (!armed) begin
        edges_before++;
      end else if (lane_clock[lane] === 1'b1) begin
        if (fallen[lane]) begin
          width = $realtime - last_fall[lane];
          lows[lane]++;
          if (width < shortest_low[lane]) begin
            shortest_low[lane] = width;
          end
          if (width < limit_ns) begin
            short_pulse(lane, "low", width);
          end
          if (width > 1.5 * period_ns) begin
            stops[lane]++;
            if (width < shortest_stop[lane]) begin
              shortest_stop[lane] = width;
            end
            if (width > longest_stop[lane]) begin
              longest_stop[lane] = width;
            end
          end
        end
        last_rise[lane] = $realtime;
        risen[lane] = 1'b1;
      end else if (lane_clock[lane] === 1'b0) begin
        if (risen[lane]) begin
          width = $realtime - last_rise[lane];
          pulses[lane]++;
          if (width < shortest_high[lane]) begin
            shortest_high[lane] = width;
          end
          if (width < limit_ns) begin
            short_pulse(lane, "high", width);
          end
          last_fall[lane] = $realtime;
          fallen[lane] = 1'b1;
        end
      end else begin
        unknown_edges[lane]++;
        reports++;
        if (reports <= DETAIL_LIMIT) begin
          $display("PULSE lane %0d clock is %b at %0.3f ns", lane, lane_clock[lane], $realtime);
        end
      end
    end
  end

  final begin
    for (int lane = 0; lane < LANES; lane++) begin
      $display("PULSE result lane %0d pulses %0d stops %0d shortest_high_ns %0.4f shortest_low_ns %0.4f short %0d unknown %0d",
               lane, pulses[lane], stops[lane], pulses[lane] ? shortest_high[lane] : 0.0,
               lows[lane] ? shortest_low[lane] : 0.0, short_pulses[lane], unknown_edges[lane]);
    end

    // Give each clock stop in frames without an edge. A stop that does not
    // end on a frame boundary shows as a fraction.
    for (int lane = 0; lane < LANES; lane++) begin
      $display("STOPPED lane %0d clock stops %0d shortest_frames %0.2f longest_frames %0.2f",
               lane, stops[lane], stops[lane] ? (shortest_stop[lane] / period_ns - 0.5) / 12.0 : 0.0,
               stops[lane] ? (longest_stop[lane] / period_ns - 0.5) / 12.0 : 0.0);
    end
    $display("PULSE end at %0.3f ns, limit %0.4f ns", $realtime, limit_ns);
  end

endmodule
