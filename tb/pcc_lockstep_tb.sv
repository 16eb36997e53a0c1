// Lockstep bench against the reference RTL

module pcc_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLOCKS = 3;
  localparam int KINDS = 3;
  localparam int VALUE = 0;
  localparam int DESIGN_UNKNOWN = 1;
  localparam int REFERENCE_UNKNOWN = 2;
  localparam int JUDGED = 0;
  localparam int FORGIVEN = 1;

  localparam int PORT = 0;
  localparam int RESET = 1;
  localparam int UNRESET = 2;
  localparam int REPORTED = 3;

  // Settle windows of the registers without reset.
  // Each is judged against the synchronized reset of its own clock in the
  // design: the lane's rst_n (rst_dsp_n and the lane reset command) for lane
  // registers on clk_lane, the lane's rst_ref_n for its clk_ref registers,
  // and the top's synchronized rst_dsp_n, rst_ref_n and presetn for its
  // clk_dsp, clk_ref and pclk registers. A window opens while its reset is
  // asserted or unknown and closes on the 36th rising edge of the registers'
  // own clock after the release (3 frames of a lane). Inside it a difference
  // is counted but does not fail, because a register without reset behind a
  // gate that stays closed in reset can hold an older value until its gate
  // opens, within two frames of the release.
  // Lane windows count clk_lane rather than clk_dsp because a lane that is
  // reset while stopped keeps its clock stopped, and its registers settle
  // only once it runs again.
  // Ports and registers with reset have no window and fail on any difference.
  localparam int SETTLE_CYCLES = 36;

  // The second master drives the reference after the bench has driven the
  // design, still in the high phase of pclk, where no register of either
  // design samples the APB inputs.
  localparam realtime MASTER_DELAY = 2.0;
  localparam int      MASTER_IDLE = 0;
  localparam int      MASTER_SETUP = 1;
  localparam int      MASTER_ACCESS = 2;
  localparam int      DESIGN_SIDE = 0;
  localparam int      REFERENCE_SIDE = 1;

  pcc_tb u_bench ();

  // Second APB master, which replays the bench's accesses to the reference
  logic [11:0] reference_apb_addr = '0;
  logic        reference_apb_sel = 1'b0;
  logic        reference_apb_enable = 1'b0;
  logic        reference_apb_write = 1'b0;
  logic [31:0] reference_apb_wdata = '0;

  // Instantiate the reference and list the compared signals, as written from
  // both designs' RTL and the table of intended changes
  `include "pcc_lockstep_signals.svh"

  localparam int MOVED_SLOTS = LOCKSTEP_MOVED > 0 ? LOCKSTEP_MOVED : 1;

  string   clock_name [CLOCKS] = '{"clk_dsp", "clk_ref", "pclk"};
  string   kind_name [KINDS] = '{"value", "design_unknown", "reference_unknown"};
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
  int      kind_of [LOCKSTEP_SIGNALS];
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
  string   reference_commit = "";
  longint  detail_limit = 20;

  string   moved_bits [MOVED_SLOTS][$];
  string   moved_hex [MOVED_SLOTS][$];
  bit      moved_armed [MOVED_SLOTS];
  longint  moved_edges [MOVED_SLOTS];
  longint  moved_compared [MOVED_SLOTS];
  longint  moved_held [MOVED_SLOTS];
  longint  moved_filling [MOVED_SLOTS];
  longint  moved_differing [MOVED_SLOTS];

  logic [11:0] pending_addr [$];
  logic        pending_write [$];
  logic [31:0] pending_wdata [$];
  int          master_state = MASTER_IDLE;
  longint      pclk_edges = 0;

  logic [11:0] done_addr [2][$];
  logic        done_write [2][$];
  logic [31:0] done_wdata [2][$];
  logic [31:0] done_rdata [2][$];
  logic        done_slverr [2][$];
  longint      done_edge [2][$];
  longint      apb_completed [2];
  longint      apb_compared = 0;
  longint      apb_differing = 0;
  longint      apb_moved = 0;
  longint      apb_largest_move = 0;
  longint      apb_started = 0;
  longint      apb_cut = 0;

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
      kind_of[index] = signal_kind(index);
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
      total_count[kind][JUDGED] = 0;
      total_count[kind][FORGIVEN] = 0;
    end
    for (int move = 0; move < MOVED_SLOTS; move++) begin
      moved_armed[move] = 1'b0;
      moved_edges[move] = 0;
      moved_compared[move] = 0;
      moved_held[move] = 0;
      moved_filling[move] = 0;
      moved_differing[move] = 0;
    end
    apb_completed[DESIGN_SIDE] = 0;
    apb_completed[REFERENCE_SIDE] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lockstep_details=%d", detail_limit));
    void'($value$plusargs("lockstep_reference=%s", reference_commit));
    $display("LOCKSTEP reference RTL of commit %s", reference_commit == "" ? "unknown" : reference_commit);
    $display("LOCKSTEP comparing %0d signals: %0d top outputs, %0d lane ports (%0d moved), %0d registers and memory words (%0d with reset, %0d without, %0d reported only), APB by transaction, %0d not compared",
             LOCKSTEP_SIGNALS, LOCKSTEP_TOP_OUTPUTS, LOCKSTEP_LANE_PORTS, LOCKSTEP_MOVED, LOCKSTEP_REGISTERS,
             LOCKSTEP_REGISTERS - LOCKSTEP_WINDOWED, LOCKSTEP_WINDOWED, LOCKSTEP_REPORTED, LOCKSTEP_NOT_COMPARED);
    $display("LOCKSTEP settle rule: %0d windows, each open while its reset is asserted and for %0d rising edges of its own clock after its release",
             LOCKSTEP_WINDOWS, SETTLE_CYCLES);
    $display("LOCKSTEP changes: %0d entries", LOCKSTEP_CHANGES);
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
  // count that still found a difference inside the window is kept as its
  // margin.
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
  // makes it a value difference, else an unknown bit of the design makes it a
  // design unknown, and the rest have only the reference unknown
  function automatic int classify(string design_bits, string reference_bits);
    bit design_unknown;
    bit design_known;
    bit reference_known;
    design_unknown = 1'b0;
    if (design_bits.len() != reference_bits.len()) begin
      return VALUE;
    end
    for (int position = 0; position < design_bits.len(); position++) begin
      if (design_bits[position] != reference_bits[position]) begin
        design_known = design_bits[position] == "0" || design_bits[position] == "1";
        reference_known = reference_bits[position] == "0" || reference_bits[position] == "1";
        if (design_known && reference_known) begin
          return VALUE;
        end
        if (!design_known) begin
          design_unknown = 1'b1;
        end
      end
    end
    return design_unknown ? DESIGN_UNKNOWN : REFERENCE_UNKNOWN;
  endfunction

  // Record one differing signal of this sample. Every difference fails
  // except one in a register without reset inside its window and one in a
  // register of a unit that the table reports only. The first difference of
  // each kind and place of every signal, and the first failing ones of the
  // run, are printed with both values.
  function automatic void mismatch(int index, string clock_edge, string design_bits, string reference_bits,
                                   string design_value, string reference_value);
    int    kind;
    int    window;
    int    place;
    bit    failing;
    bit    show;
    string where;
    kind = classify(design_bits, reference_bits);
    window = window_of[index];
    case (kind_of[index])
      PORT: where = "port";
      RESET: where = "register";
      REPORTED: where = "reported";
      default: where = window >= 0 && window_open[window] ? "inside" : "outside";
    endcase
    failing = where == "port" || where == "register" || where == "outside";
    place = failing ? JUDGED : FORGIVEN;
    mismatch_count++;
    sample_differs = 1'b1;
    if (signal_mismatches[index] == 0) begin
      signal_first[index] = $realtime;
      signal_first_edge[index] = clock_edge;
    end
    signal_mismatches[index]++;
    signal_last[index] = $realtime;
    signal_count[index][kind][place]++;
    if (where == "inside" && window_cycles[window] > window_latest[window]) begin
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
      $display("LOCKSTEP mismatch at %0.3f ns %s: %s design %s reference %s (%s, %s)", $realtime, clock_edge,
               signal_name(index), design_value, reference_value, kind_name[kind], where);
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

  // Compare a moved port at one edge of its own clock with the other design's
  // value from the moved number of cycles before. The history runs on through
  // a reset of the port's domain, but comparison holds off while that reset
  // is asserted, because a register added in front of the port shows its
  // reset value at once.
  function automatic void moved_edge(int move, string clock_edge, logic reset_n, string design_bits,
                                     string reference_bits, string design_value, string reference_value);
    int cycles;
    int depth;
    cycles = moved_cycles(move);
    depth = 2 * (cycles < 0 ? -cycles : cycles);
    if (!moved_armed[move]) begin
      if (reset_n !== 1'b0) begin
        return;
      end
      moved_armed[move] = 1'b1;
    end
    moved_edges[move]++;

    // Keep the values of the design that leads
    if (cycles > 0) begin
      moved_bits[move].push_back(reference_bits);
      moved_hex[move].push_back(reference_value);
    end else begin
      moved_bits[move].push_back(design_bits);
      moved_hex[move].push_back(design_value);
    end
    if (moved_bits[move].size() > depth + 1) begin
      void'(moved_bits[move].pop_front());
      void'(moved_hex[move].pop_front());
    end
    if (reset_n !== 1'b1) begin
      moved_held[move]++;
      return;
    end
    if (moved_bits[move].size() < depth + 1) begin
      moved_filling[move]++;
      return;
    end

    // Compare the lagging design now with the leading one then
    moved_compared[move]++;
    if (cycles > 0 && design_bits != moved_bits[move][0]) begin
      moved_differing[move]++;
      mismatch(moved_signal(move), clock_edge, design_bits, moved_bits[move][0], design_value, moved_hex[move][0]);
    end
    if (cycles < 0 && moved_bits[move][0] != reference_bits) begin
      moved_differing[move]++;
      mismatch(moved_signal(move), clock_edge, moved_bits[move][0], reference_bits, moved_hex[move][0], reference_value);
    end
  endfunction

  // Compare the completed accesses of both sides in order, as far as both
  // have them
  function automatic void match_accesses();
    longint move;
    bit     differs;
    while (done_addr[DESIGN_SIDE].size() > 0 && done_addr[REFERENCE_SIDE].size() > 0) begin
      apb_compared++;
      differs = done_addr[DESIGN_SIDE][0] !== done_addr[REFERENCE_SIDE][0]
             || done_write[DESIGN_SIDE][0] !== done_write[REFERENCE_SIDE][0]
             || done_wdata[DESIGN_SIDE][0] !== done_wdata[REFERENCE_SIDE][0]
             || done_slverr[DESIGN_SIDE][0] !== done_slverr[REFERENCE_SIDE][0]
             || (done_write[DESIGN_SIDE][0] === 1'b0 && done_rdata[DESIGN_SIDE][0] !== done_rdata[REFERENCE_SIDE][0]);
      move = done_edge[DESIGN_SIDE][0] - done_edge[REFERENCE_SIDE][0];
      if (differs) begin
        apb_differing++;
        if (apb_differing <= detail_limit) begin
          $display("LOCKSTEP apb mismatch access %0d: design %s 0x%03h wdata %h rdata %h slverr %b at pclk edge %0d, reference %s 0x%03h wdata %h rdata %h slverr %b at pclk edge %0d",
                   apb_compared, done_write[DESIGN_SIDE][0] ? "wr" : "rd", done_addr[DESIGN_SIDE][0],
                   done_wdata[DESIGN_SIDE][0], done_rdata[DESIGN_SIDE][0], done_slverr[DESIGN_SIDE][0],
                   done_edge[DESIGN_SIDE][0], done_write[REFERENCE_SIDE][0] ? "wr" : "rd", done_addr[REFERENCE_SIDE][0],
                   done_wdata[REFERENCE_SIDE][0], done_rdata[REFERENCE_SIDE][0], done_slverr[REFERENCE_SIDE][0],
                   done_edge[REFERENCE_SIDE][0]);
        end
      end
      if (move != 0) begin
        apb_moved++;
        if ((move < 0 ? -move : move) > (apb_largest_move < 0 ? -apb_largest_move : apb_largest_move)) begin
          apb_largest_move = move;
        end
        if (apb_moved <= detail_limit) begin
          $display("LOCKSTEP apb moved access %0d: %s 0x%03h completes at pclk edge %0d in the design and %0d in the reference, %0d cycles",
                   apb_compared, done_write[DESIGN_SIDE][0] ? "wr" : "rd", done_addr[DESIGN_SIDE][0],
                   done_edge[DESIGN_SIDE][0], done_edge[REFERENCE_SIDE][0], move);
        end
      end
      for (int side = 0; side < 2; side++) begin
        void'(done_addr[side].pop_front());
        void'(done_write[side].pop_front());
        void'(done_wdata[side].pop_front());
        void'(done_rdata[side].pop_front());
        void'(done_slverr[side].pop_front());
        void'(done_edge[side].pop_front());
      end
    end
  endfunction

  function automatic void complete_access(int side, logic [11:0] addr, logic write, logic [31:0] wdata,
                                          logic [31:0] rdata, logic slverr);
    done_addr[side].push_back(addr);
    done_write[side].push_back(write);
    done_wdata[side].push_back(wdata);
    done_rdata[side].push_back(rdata);
    done_slverr[side].push_back(slverr);
    done_edge[side].push_back(pclk_edges);
    apb_completed[side]++;
    match_accesses();
  endfunction

  // Record the accesses that complete at this pclk edge on both sides, then
  // drive the reference's next phase. The second master starts each access
  // in the cycle in which the bench starts it on the design, or once the
  // reference has completed the one before, so that the reference answers
  // at its own pace.
  always @(posedge u_bench.pclk) begin
    pclk_edges++;
    if ($sampled(u_bench.dut.apb_sel) === 1'b1 && $sampled(u_bench.dut.apb_enable) === 1'b1
        && $sampled(u_bench.dut.apb_ready) === 1'b1) begin
      complete_access(DESIGN_SIDE, $sampled(u_bench.dut.apb_addr), $sampled(u_bench.dut.apb_write),
                      $sampled(u_bench.dut.apb_wdata), $sampled(u_bench.dut.apb_rdata),
                      $sampled(u_bench.dut.apb_slverr));
    end
    // Drop the reference's access and those still queued once presetn is low,
    // as the bench drops the design's, so that neither answer is compared
    if ($sampled(u_bench.presetn) === 1'b0 && (master_state != MASTER_IDLE || pending_addr.size() > 0)) begin
      apb_cut += pending_addr.size() + (master_state != MASTER_IDLE);
      pending_addr.delete();
      pending_write.delete();
      pending_wdata.delete();
      master_state = MASTER_IDLE;
    end else if (master_state == MASTER_SETUP) begin
      master_state = MASTER_ACCESS;
    end else if (master_state == MASTER_ACCESS && $sampled(u_reference.apb_ready) === 1'b1) begin
      complete_access(REFERENCE_SIDE, reference_apb_addr, reference_apb_write, reference_apb_wdata,
                      $sampled(u_reference.apb_rdata), $sampled(u_reference.apb_slverr));
      master_state = MASTER_IDLE;
    end

    // Take the access whose setup phase the bench has just begun
    #(MASTER_DELAY);
    if (u_bench.dut.apb_sel === 1'b1 && u_bench.dut.apb_enable === 1'b0) begin
      pending_addr.push_back(u_bench.dut.apb_addr);
      pending_write.push_back(u_bench.dut.apb_write);
      pending_wdata.push_back(u_bench.dut.apb_wdata);
    end

    // Drive the reference's next phase
    if (master_state == MASTER_IDLE && pending_addr.size() > 0) begin
      reference_apb_sel = 1'b1;
      reference_apb_enable = 1'b0;
      reference_apb_addr = pending_addr.pop_front();
      reference_apb_write = pending_write.pop_front();
      reference_apb_wdata = pending_wdata.pop_front();
      master_state = MASTER_SETUP;
      apb_started++;
    end else if (master_state == MASTER_SETUP) begin
      reference_apb_enable = 1'b0;
    end else if (master_state == MASTER_ACCESS) begin
      reference_apb_enable = 1'b1;
    end else begin
      reference_apb_sel = 1'b0;
      reference_apb_enable = 1'b0;
      reference_apb_addr = '0;
      reference_apb_write = 1'b0;
      reference_apb_wdata = '0;
    end
  end

  // Report each clock, each window, each moved port, each differing signal,
  // the accesses and the run
  final begin
    int differing;
    int failing_signals;
    longint comparisons;
    differing = 0;
    failing_signals = 0;
    comparisons = 0;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      $display("LOCKSTEP clock %s edges %0d compared %0d with_mismatch %0d before_start %0d start_ns %0.3f",
               clock_name[clock], samples[clock] + edges_before[clock], samples[clock], mismatch_samples[clock],
               edges_before[clock], start_time[clock]);
      comparisons += samples[clock] * (LOCKSTEP_SIGNALS - LOCKSTEP_MOVED);
    end
    for (int window = 0; window < LOCKSTEP_WINDOWS; window++) begin
      if (window_open[window]) begin
        window_total[window] += $realtime - window_since[window];
      end
      $display("LOCKSTEP settle %s opened %0d times open_ns %0.3f open_at_end %0d latest_cycle %0d",
               window_name(window), window_opened[window], window_total[window], window_open[window],
               window_latest[window]);
    end
    for (int move = 0; move < LOCKSTEP_MOVED; move++) begin
      $display("LOCKSTEP moved %s cycles %0d edges %0d compared %0d held_in_reset %0d filling %0d differing %0d",
               signal_name(moved_signal(move)), moved_cycles(move), moved_edges[move], moved_compared[move],
               moved_held[move], moved_filling[move], moved_differing[move]);
      comparisons += moved_compared[move];
    end
    for (int index = 0; index < LOCKSTEP_SIGNALS; index++) begin
      if (signal_mismatches[index] > 0) begin
        differing++;
        if (signal_failing[index] > 0) begin
          failing_signals++;
        end
        $display("LOCKSTEP differs %s window %s value %0d/%0d design_unknown %0d/%0d reference_unknown %0d/%0d from %0.3f ns %s to %0.3f ns failing %0d from %s",
                 signal_name(index),
                 kind_of[index] == PORT ? "port" : kind_of[index] == RESET ? "reset"
                   : kind_of[index] == REPORTED ? "reported" : window_name(window_of[index]),
                 signal_count[index][VALUE][JUDGED], signal_count[index][VALUE][FORGIVEN],
                 signal_count[index][DESIGN_UNKNOWN][JUDGED], signal_count[index][DESIGN_UNKNOWN][FORGIVEN],
                 signal_count[index][REFERENCE_UNKNOWN][JUDGED], signal_count[index][REFERENCE_UNKNOWN][FORGIVEN],
                 signal_first[index], signal_first_edge[index], signal_last[index], signal_failing[index],
                 signal_failing[index] > 0 ? $sformatf("%0.3f", signal_first_failing[index]) : "none");
      end
    end
    $display("LOCKSTEP apb design %0d reference %0d compared %0d differing %0d moved %0d largest_move %0d design_only %0d reference_only %0d unstarted %0d in_flight %0d cut %0d",
             apb_completed[DESIGN_SIDE], apb_completed[REFERENCE_SIDE], apb_compared, apb_differing, apb_moved,
             apb_largest_move, done_addr[DESIGN_SIDE].size(), done_addr[REFERENCE_SIDE].size(), pending_addr.size(),
             master_state != MASTER_IDLE, apb_cut);
    $display("LOCKSTEP summary run %s signals %0d comparisons %0d value %0d/%0d design_unknown %0d/%0d reference_unknown %0d/%0d failing %0d signals_differing %0d signals_failing %0d end %0.3f ns",
             test_name, LOCKSTEP_SIGNALS, comparisons,
             total_count[VALUE][JUDGED], total_count[VALUE][FORGIVEN],
             total_count[DESIGN_UNKNOWN][JUDGED], total_count[DESIGN_UNKNOWN][FORGIVEN],
             total_count[REFERENCE_UNKNOWN][JUDGED], total_count[REFERENCE_UNKNOWN][FORGIVEN],
             failing_count, differing, failing_signals, $realtime);
  end

endmodule
