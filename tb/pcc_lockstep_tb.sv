// Lockstep bench of the gated and ungated RTL

module pcc_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLOCKS = 3;
  localparam int KINDS = 3;
  localparam int VALUE = 0;
  localparam int GATED_UNKNOWN = 1;
  localparam int REFERENCE_UNKNOWN = 2;
  localparam int INSIDE = 0;
  localparam int OUTSIDE = 1;

  // Settle windows of the gated registers.
  // Each bank is judged against the synchronized reset of its own clock in
  // the gated design: the lane's rst_n (rst_dsp_n and the lane reset command)
  // for lane banks on clk_lane, the lane's rst_ref_n for its clk_ref banks,
  // and the top's synchronized rst_dsp_n, rst_ref_n and presetn for its
  // clk_dsp, clk_ref and pclk banks. A window opens while its reset is
  // asserted or unknown and closes on the 36th rising edge of the banks' own
  // clock after the release (3 frames of a lane). Inside it a register
  // difference is counted but does not fail, because the reset main_tap and
  // the unreset registers behind gates that stay closed in reset settle only
  // within two frames of the release.
  // Lane windows count clk_lane rather than clk_dsp because a lane that is
  // reset while stopped keeps its clock stopped, and its registers settle
  // only once it runs again.
  // Top outputs and lane ports have no window and fail on any difference.
  localparam int SETTLE_CYCLES = 36;

  pcc_tb u_bench ();

  // Instantiate the reference and list the compared signals, as written from
  // both designs' RTL
  `include "pcc_lockstep_signals.svh"

  string   clock_name [CLOCKS] = '{"clk_dsp", "clk_ref", "pclk"};
  string   kind_name [KINDS] = '{"value", "gated_unknown", "reference_unknown"};
  bit      armed [CLOCKS];
  longint  edges_before [CLOCKS];
  longint  samples [CLOCKS];
  longint  mismatch_samples [CLOCKS];
  realtime start_time [CLOCKS];

  bit      window_open [LOCKSTEP_WINDOWS];
  int      window_cycles [LOCKSTEP_WINDOWS];
  int      window_opened [LOCKSTEP_WINDOWS];
  realtime window_since [LOCKSTEP_WINDOWS];
  realtime window_total [LOCKSTEP_WINDOWS];
  int      window_latest [LOCKSTEP_WINDOWS];

  int      window_of [LOCKSTEP_SIGNALS];
  longint  signal_count [LOCKSTEP_SIGNALS][KINDS][2];
  bit      signal_shown [LOCKSTEP_SIGNALS][KINDS][2];
  longint  signal_mismatches [LOCKSTEP_SIGNALS];
  longint  signal_failing [LOCKSTEP_SIGNALS];
  realtime signal_first [LOCKSTEP_SIGNALS];
  realtime signal_last [LOCKSTEP_SIGNALS];
  realtime signal_first_failing [LOCKSTEP_SIGNALS];
  string   signal_first_edge [LOCKSTEP_SIGNALS];
  longint  total_count [KINDS][2];
  longint  mismatch_count = 0;
  longint  failing_count = 0;
  bit      sample_differs = 1'b0;
  string   test_name = "";
  longint  detail_limit = 20;

  // Clear the counts and print what is compared
  initial begin
    for (int clock = 0; clock < CLOCKS; clock++) begin
      armed[clock] = 1'b0;
      edges_before[clock] = 0;
      samples[clock] = 0;
      mismatch_samples[clock] = 0;
      start_time[clock] = 0.0;
    end
    for (int window = 0; window < LOCKSTEP_WINDOWS; window++) begin
      window_open[window] = 1'b0;
      window_cycles[window] = 0;
      window_opened[window] = 0;
      window_since[window] = 0.0;
      window_total[window] = 0.0;
      window_latest[window] = 0;
    end
    for (int index = 0; index < LOCKSTEP_SIGNALS; index++) begin
      window_of[index] = signal_window(index);
      signal_mismatches[index] = 0;
      signal_failing[index] = 0;
      signal_first[index] = 0.0;
      signal_last[index] = 0.0;
      signal_first_failing[index] = 0.0;
      signal_first_edge[index] = "";
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int place = 0; place < 2; place++) begin
          signal_count[index][kind][place] = 0;
          signal_shown[index][kind][place] = 1'b0;
        end
      end
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      total_count[kind][INSIDE] = 0;
      total_count[kind][OUTSIDE] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lockstep_details=%d", detail_limit));
    $display("LOCKSTEP comparing %0d signals: %0d top outputs, %0d lane ports, %0d registers of %0d gated banks as %0d signals (%0d through another name), %0d not compared",
             LOCKSTEP_SIGNALS, LOCKSTEP_TOP_OUTPUTS, LOCKSTEP_LANE_PORTS, LOCKSTEP_REGISTERS, LOCKSTEP_BANKS,
             LOCKSTEP_REGISTER_SIGNALS, LOCKSTEP_ALIASED, LOCKSTEP_NOT_COMPARED);
    $display("LOCKSTEP settle rule: %0d windows, each open while its reset is asserted and for %0d rising edges of its own clock after its release",
             LOCKSTEP_WINDOWS, SETTLE_CYCLES);
    report_coverage();
  end

  // Open a window when its reset is seen asserted, at any compared edge or
  // at an edge of its own clock
  function automatic void open_window(int window);
    if (window_reset_n(window) !== 1'b1) begin
      if (!window_open[window]) begin
        window_open[window] = 1'b1;
        window_opened[window]++;
        window_since[window] = $realtime;
        $display("LOCKSTEP settle %s opens at %0.3f ns", window_name(window), $realtime);
      end
      window_cycles[window] = 0;
    end
  endfunction

  // Count a rise of the window's own clock after the release, and close the
  // window on the 36th. The count and the close are nonblocking, so that
  // every comparison at the same time sees the window as it was before the
  // edge, as it sees the signals, whichever process runs first. The latest
  // count that still found a value or gated unknown difference inside the
  // window is kept as its margin.
  task automatic settle_edge(int window);
    open_window(window);
    if (window_reset_n(window) === 1'b1 && window_open[window]) begin
      if (window_cycles[window] + 1 == SETTLE_CYCLES) begin
        window_open[window] <= 1'b0;
        window_total[window] += $realtime - window_since[window];
        $display("LOCKSTEP settle %s closes at %0.3f ns", window_name(window), $realtime);
      end
      window_cycles[window] <= window_cycles[window] + 1;
    end
  endtask

  // Sort a difference by its bits: a bit known on both sides and different
  // makes it a value difference, else an unknown gated bit makes it a gated
  // unknown, and the rest have only the reference unknown
  function automatic int classify(string gated, string reference);
    bit gated_unknown;
    bit gated_known;
    bit reference_known;
    gated_unknown = 1'b0;
    if (gated.len() != reference.len()) begin
      return VALUE;
    end
    for (int position = 0; position < gated.len(); position++) begin
      if (gated[position] != reference[position]) begin
        gated_known = gated[position] == "0" || gated[position] == "1";
        reference_known = reference[position] == "0" || reference[position] == "1";
        if (gated_known && reference_known) begin
          return VALUE;
        end
        if (!gated_known) begin
          gated_unknown = 1'b1;
        end
      end
    end
    return gated_unknown ? GATED_UNKNOWN : REFERENCE_UNKNOWN;
  endfunction

  // Record one differing signal of this sample. A port fails on any
  // difference. A register fails on a value difference or a gated unknown
  // outside its window, never on an unknown in the reference alone. The first
  // difference of each kind and place of every signal, and the first failing
  // ones of the run, are printed with both values.
  function automatic void mismatch(int index, string clock_edge, string gated_bits, string reference_bits,
                                   string gated, string reference);
    int    kind;
    int    window;
    int    place;
    bit    failing;
    bit    show;
    string where;
    kind = classify(gated_bits, reference_bits);
    window = window_of[index];
    place = (window >= 0 && window_open[window]) ? INSIDE : OUTSIDE;
    failing = window < 0 || (place == OUTSIDE && kind != REFERENCE_UNKNOWN);
    where = window < 0 ? "port" : place == INSIDE ? "inside" : "outside";
    mismatch_count++;
    sample_differs = 1'b1;
    if (signal_mismatches[index] == 0) begin
      signal_first[index] = $realtime;
      signal_first_edge[index] = clock_edge;
    end
    signal_mismatches[index]++;
    signal_last[index] = $realtime;
    signal_count[index][kind][place]++;
    if (place == INSIDE && kind != REFERENCE_UNKNOWN && window_cycles[window] > window_latest[window]) begin
      window_latest[window] = window_cycles[window];
    end
    total_count[kind][place]++;
    show = !signal_shown[index][kind][place];
    signal_shown[index][kind][place] = 1'b1;
    if (failing) begin
      failing_count++;
      if (signal_failing[index] == 0) begin
        signal_first_failing[index] = $realtime;
      end
      signal_failing[index]++;
      show = show || failing_count <= detail_limit;
    end
    if (show) begin
      $display("LOCKSTEP mismatch at %0.3f ns %s: %s gated %s reference %s (%s, %s)", $realtime, clock_edge,
               signal_name(index), gated, reference, kind_name[kind], where);
    end
  endfunction

  // Compare at one edge once the clock's reset has been seen asserted. Both
  // designs start unknown, so comparison starts at the first edge that finds
  // the reset low. The bench starts with every reset asserted, so that is the
  // first edge of each clock.
  function automatic void sample(int clock, string clock_edge, logic reset_n);
    for (int window = 0; window < LOCKSTEP_WINDOWS; window++) begin
      open_window(window);
    end
    if (!armed[clock]) begin
      if (reset_n !== 1'b0) begin
        edges_before[clock]++;
        return;
      end
      armed[clock] = 1'b1;
      start_time[clock] = $realtime;
      $display("LOCKSTEP comparison on %s starts at %0.3f ns after %0d edges", clock_name[clock], $realtime,
               edges_before[clock]);
    end
    samples[clock]++;
    sample_differs = 1'b0;
    compare_signals(clock_edge);
    if (sample_differs) begin
      mismatch_samples[clock]++;
    end
  endfunction

  // Sample both edges of each clock. The values compared are those from just
  // before the edge, so that flops updating at the edge in either design do
  // not race the comparison.
  always @(posedge u_bench.clk_dsp) sample(0, "clk_dsp rise", $sampled(u_bench.rst_dsp_n));
  always @(negedge u_bench.clk_dsp) sample(0, "clk_dsp fall", $sampled(u_bench.rst_dsp_n));
  always @(posedge u_bench.clk_ref) sample(1, "clk_ref rise", $sampled(u_bench.rst_ref_n));
  always @(negedge u_bench.clk_ref) sample(1, "clk_ref fall", $sampled(u_bench.rst_ref_n));
  always @(posedge u_bench.pclk) sample(2, "pclk rise", $sampled(u_bench.presetn));
  always @(negedge u_bench.pclk) sample(2, "pclk fall", $sampled(u_bench.presetn));

  // Report each clock, each window, each differing signal and the run
  final begin
    int differing;
    int failing_signals;
    differing = 0;
    failing_signals = 0;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      $display("LOCKSTEP clock %s edges %0d compared %0d with_mismatch %0d before_start %0d start_ns %0.3f",
               clock_name[clock], samples[clock] + edges_before[clock], samples[clock], mismatch_samples[clock],
               edges_before[clock], start_time[clock]);
    end
    for (int window = 0; window < LOCKSTEP_WINDOWS; window++) begin
      if (window_open[window]) begin
        window_total[window] += $realtime - window_since[window];
      end
      $display("LOCKSTEP settle %s opened %0d times open_ns %0.3f open_at_end %0d latest_cycle %0d",
               window_name(window), window_opened[window], window_total[window], window_open[window],
               window_latest[window]);
    end
    for (int index = 0; index < LOCKSTEP_SIGNALS; index++) begin
      if (signal_mismatches[index] > 0) begin
        differing++;
        if (signal_failing[index] > 0) begin
          failing_signals++;
        end
        $display("LOCKSTEP differs %s window %s value %0d/%0d gated_unknown %0d/%0d reference_unknown %0d/%0d from %0.3f ns %s to %0.3f ns failing %0d from %s",
                 signal_name(index), window_of[index] < 0 ? "port" : window_name(window_of[index]),
                 signal_count[index][VALUE][INSIDE], signal_count[index][VALUE][OUTSIDE],
                 signal_count[index][GATED_UNKNOWN][INSIDE], signal_count[index][GATED_UNKNOWN][OUTSIDE],
                 signal_count[index][REFERENCE_UNKNOWN][INSIDE], signal_count[index][REFERENCE_UNKNOWN][OUTSIDE],
                 signal_first[index], signal_first_edge[index], signal_last[index], signal_failing[index],
                 signal_failing[index] > 0 ? $sformatf("%0.3f", signal_first_failing[index]) : "none");
      end
    end
    $display("LOCKSTEP summary run %s signals %0d comparisons %0d value %0d/%0d gated_unknown %0d/%0d reference_unknown %0d/%0d failing %0d signals_differing %0d signals_failing %0d end %0.3f ns",
             test_name, LOCKSTEP_SIGNALS, (samples[0] + samples[1] + samples[2]) * LOCKSTEP_SIGNALS,
             total_count[VALUE][INSIDE], total_count[VALUE][OUTSIDE],
             total_count[GATED_UNKNOWN][INSIDE], total_count[GATED_UNKNOWN][OUTSIDE],
             total_count[REFERENCE_UNKNOWN][INSIDE], total_count[REFERENCE_UNKNOWN][OUTSIDE],
             failing_count, differing, failing_signals, $realtime);
  end

endmodule
