// Tridymite-PCC top-level testbench

module pcc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     LANES = 4;
  localparam longint MAX_FRAMES = 64'd10_000_000;
  localparam longint FRAME_CYCLES = 12;
  localparam int     OUTPUT_PHASE = 4;
  localparam int     INPUT_PHASE = 7;
  localparam longint OUTPUT_FRAMES = 2;
  localparam real    PCLK_PERIOD = 20.0;
  localparam real    PCLK_OFFSET = 3.1;
  localparam real    DRIVE_DELAY = 1.0;
  localparam real    SAMPLE_AHEAD = 0.05;
  localparam real    TIME_TOLERANCE = 0.0005;
  localparam int     DEFAULT_MAXWAIT = 64;
  localparam int     WATCHDOG_MARGIN_FRAMES = 200;
  localparam int     DETAIL_LIMIT = 10;
  localparam int     ERROR_PRINT_LIMIT = 50;
  localparam longint PROGRESS_FRAMES = 1000;
  localparam longint LOOP_LATENCY_LIMIT = 24;
  localparam logic [11:0] LOOP_POSITION_ADDRESS = 12'h02c;
  localparam longint POSITION_STEP = 64'h1_0000;
  localparam longint REFILL_OUTPUT_FRAMES = 16;

  localparam int     EVENT_RST_DSP = 0;
  localparam int     EVENT_RST_REF = 1;
  localparam int     EVENT_PRESETN = 2;
  localparam int     EVENT_MARK = 3;
  localparam int     EVENT_END = 4;
  localparam int     EVENT_TEST_MODE = 5;

  localparam int     APB_WRITE = 0;
  localparam int     APB_WRITE_ERROR = 1;
  localparam int     APB_READ = 2;
  localparam int     APB_READ_ERROR = 3;
  localparam int     APB_READ_CUT = 4;

  // Design ports. The resets start asserted and events.txt releases them.
  logic        clk_dsp = 1'b0;
  logic        clk_ref = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_ref_n = 1'b0;
  logic        presetn = 1'b0;

  logic [23:0]      in_data [LANES];
  logic [LANES-1:0] in_valid = '0;
  wire  [23:0]      out_data [LANES];
  wire  [LANES-1:0] out_valid;

  logic [23:0] ref_data = '0;
  logic [1:0]  ref_carrier = '0;
  logic        ref_valid = 1'b0;

  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  tridymite_pcc dut (
    .lane0_in_data   (in_data[0]),
    .lane0_in_valid  (in_valid[0]),
    .lane0_out_data  (out_data[0]),
    .lane0_out_valid (out_valid[0]),
    .lane1_in_data   (in_data[1]),
    .lane1_in_valid  (in_valid[1]),
    .lane1_out_data  (out_data[1]),
    .lane1_out_valid (out_valid[1]),
    .lane2_in_data   (in_data[2]),
    .lane2_in_valid  (in_valid[2]),
    .lane2_out_data  (out_data[2]),
    .lane2_out_valid (out_valid[2]),
    .lane3_in_data   (in_data[3]),
    .lane3_in_valid  (in_valid[3]),
    .lane3_out_data  (out_data[3]),
    .lane3_out_valid (out_valid[3]),
    .ref_data        (ref_data),
    .ref_carrier     (ref_carrier),
    .ref_valid       (ref_valid),
    .clk_ref         (clk_ref),
    .rst_ref_n       (rst_ref_n),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .pclk            (pclk),
    .presetn         (presetn),
    .clk_dsp         (clk_dsp),
    .rst_dsp_n       (rst_dsp_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string   test_name = "";
  string   cases_root = "tests/cases";
  string   case_dir = "";
  real     period_ns = 8.6805;
  bit      workload_run = 1'b0;
  bit      latency_run = 1'b0;
  bit      setup_done = 1'b0;
  bit      run_finished = 1'b0;
  realtime end_time = 0.0;
  realtime watchdog_time = 0.0;

  // Stimulus and expected outputs, one entry a word
  logic [31:0] table_value[$];
  bit          table_known[$];
  longint      table_lines = 0;

  logic [31:0] ref_word[$];
  longint      ref_lines = 0;
  logic [31:0] lanes_in_word[$];
  longint      lanes_in_lines = 0;
  logic [31:0] lanes_out_word[$];
  bit          lanes_out_known[$];
  longint      lanes_out_lines = 0;
  logic [31:0] nostep_word[$];
  bit          nostep_known[$];
  longint      nostep_lines = 0;

  // Events
  realtime event_time[$];
  int      event_kind[$];
  int      event_value[$];
  string   event_name[$];

  longint  grid_frame[$];
  longint  grid_cycle[$];

  int      stop_lane[$];
  longint  stop_from[$];
  longint  stop_to[$];
  int      restart_lane[$];
  longint  restart_frame[$];

  // Refills and the final drift as the model gives them
  int      refill_lane[$];
  longint  refill_frame[$];
  int      refill_drift[$];
  bit      drift_given = 1'b0;
  int      drift_expected = 0;
  int      first_lane[$];
  longint  first_grid[$];
  longint  first_frame[$];
  bit      first_done[$];
  byte unsigned frame_flags[];

  // APB accesses in the order of events.txt
  realtime     apb_time[$];
  int          apb_kind[$];
  logic [31:0] apb_address[$];
  logic [31:0] apb_data[$];
  logic [31:0] apb_expect[$];
  logic [31:0] apb_mask[$];
  int          apb_maxwait[$];
  int          apb_cycles[$];
  int          apb_line[$];
  int          apb_done = 0;
  logic [31:0] position_read[$];
  int          apb_longest = 0;
  bit          apb_busy = 1'b0;
  bit          apb_checks_on = 1'b0;
  logic        apb_ready_sampled = 1'b0;
  logic        apb_slverr_sampled = 1'b0;
  logic [31:0] apb_rdata_sampled = '0;

  // Current clk_dsp cycle
  longint           current_cycle = -1;
  bit               current_in_grid = 1'b0;
  longint           current_frame = 0;
  int               current_phase = 0;
  int               current_grid = -1;
  int               grid_next = 0;
  bit [LANES-1:0]   current_checked = '0;
  bit [LANES-1:0]   lane_stopped_now = '0;
  bit               dsp_checks_on = 1'b0;

  // Results
  int     error_count = 0;
  int     other_errors = 0;
  int     mismatch_count = 0;
  int     outputs_compared [LANES];
  int     lane_mismatches [LANES];
  int     mismatch_lane[$];
  longint mismatch_frame[$];
  int     pulse_lane[$];
  longint pulse_frame[$];
  bit     last_pulse_seen [LANES];
  longint last_pulse_frame [LANES];
  longint last_pulse_cycle [LANES];
  int     last_pulse_grid [LANES];
  longint longest_gap = -1;
  int     gaps_measured = 0;
  bit     step_seen = 1'b0;
  longint step_frame = 0;
  longint step_cycle = 0;
  bit     effect_seen = 1'b0;
  longint effect_frame = 0;

  // Words of one line
  string words[$];

  // Wait for an absolute time. Each edge is placed from its index, so rounding
  // to the time precision never accumulates.
  task automatic wait_until(realtime target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  function automatic void report_error(string text);
    if (run_finished) begin
      return;
    end
    error_count++;
    other_errors++;
    if (other_errors <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // Text parsing

  function automatic bit is_space(byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0d || character == 8'h0a;
  endfunction

  function automatic void split_words(string line);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || is_space(line[i])) begin
        if (start >= 0) begin
          words.push_back(line.substr(start, i - 1));
        end
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic string cut_comment(string line, string marker);
    for (int i = 0; i + marker.len() <= line.len(); i++) begin
      if (line.substr(i, i + marker.len() - 1) == marker) begin
        return i == 0 ? "" : line.substr(0, i - 1);
      end
    end
    return line;
  endfunction

  function automatic int hex_digit(byte character);
    if (character >= 8'h30 && character <= 8'h39) begin
      return int'(character) - 48;
    end
    if (character >= 8'h61 && character <= 8'h66) begin
      return int'(character) - 87;
    end
    if (character >= 8'h41 && character <= 8'h46) begin
      return int'(character) - 55;
    end
    return -1;
  endfunction

  function automatic bit parse_hex(string text, int max_digits, output logic [31:0] value);
    int start;
    int digit;
    value = '0;
    start = 0;
    if (text.len() > 2 && text[0] == 8'h30 && (text[1] == 8'h78 || text[1] == 8'h58)) begin
      start = 2;
    end
    if (text.len() - start < 1 || text.len() - start > max_digits) begin
      return 1'b0;
    end
    for (int i = start; i < text.len(); i++) begin
      digit = hex_digit(text[i]);
      if (digit < 0) begin
        return 1'b0;
      end
      value = (value << 4) | 32'(digit);
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(string text, output longint value);
    value = 0;
    if (text.len() < 1 || text.len() > 18) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < 8'h30 || text[i] > 8'h39) begin
        return 1'b0;
      end
      value = value * 10 + longint'(text[i]) - 48;
    end
    return 1'b1;
  endfunction

  // Accept digits with an optional fraction and exponent (1234.5, 1.2e3)
  function automatic bit parse_real(string text, output real value);
    int  i;
    int  digits;
    real scale;
    int  exponent;
    bit  exponent_negative;
    value = 0.0;
    i = 0;
    digits = 0;
    while (i < text.len() && text[i] >= 8'h30 && text[i] <= 8'h39) begin
      value = value * 10.0 + real'(int'(text[i]) - 48);
      i++;
      digits++;
    end
    if (i < text.len() && text[i] == 8'h2e) begin
      i++;
      scale = 0.1;
      while (i < text.len() && text[i] >= 8'h30 && text[i] <= 8'h39) begin
        value = value + scale * real'(int'(text[i]) - 48);
        scale = scale / 10.0;
        i++;
        digits++;
      end
    end
    if (digits == 0) begin
      return 1'b0;
    end
    if (i < text.len() && (text[i] == 8'h65 || text[i] == 8'h45)) begin
      i++;
      exponent = 0;
      exponent_negative = 1'b0;
      if (i < text.len() && (text[i] == 8'h2b || text[i] == 8'h2d)) begin
        exponent_negative = text[i] == 8'h2d;
        i++;
      end
      if (i >= text.len()) begin
        return 1'b0;
      end
      while (i < text.len() && text[i] >= 8'h30 && text[i] <= 8'h39) begin
        exponent = exponent * 10 + int'(text[i]) - 48;
        i++;
      end
      repeat (exponent) begin
        value = exponent_negative ? value / 10.0 : value * 10.0;
      end
    end
    return i == text.len();
  endfunction

  // Read a table of hex words, a fixed number a line, into table_value.
  // A word of seven x is taken as unknown where allowed.
  function automatic bit read_table(string path, int columns, int bits, bit allow_unknown);
    int          fd;
    int          line_number;
    string       line;
    logic [31:0] value;
    table_value.delete();
    table_known.delete();
    table_lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      return 1'b0;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      split_words(cut_comment(line, "//"));
      if (words.size() == 0) begin
        continue;
      end
      if (words.size() != columns) begin
        report_error($sformatf("%s line %0d: %0d words, expected %0d", path, line_number, words.size(), columns));
        $fclose(fd);
        return 1'b0;
      end
      foreach (words[i]) begin
        if (allow_unknown && (words[i] == "xxxxxxx" || words[i] == "XXXXXXX")) begin
          table_value.push_back('0);
          table_known.push_back(1'b0);
        end else if (parse_hex(words[i], (bits + 3) / 4, value) && (value >> bits) == 0) begin
          table_value.push_back(value);
          table_known.push_back(1'b1);
        end else begin
          report_error($sformatf("%s line %0d: cannot read word '%s'", path, line_number, words[i]));
          $fclose(fd);
          return 1'b0;
        end
      end
      table_lines++;
    end
    $fclose(fd);
    $display("READ %s: %0d lines", path, table_lines);
    return 1'b1;
  endfunction

  function automatic void add_restart(int lane, longint frame);
    foreach (restart_lane[i]) begin
      if (restart_lane[i] == lane && restart_frame[i] == frame) begin
        return;
      end
    end
    restart_lane.push_back(lane);
    restart_frame.push_back(frame);
  endfunction

  function automatic bit events_error(string path, int line_number, string text);
    report_error($sformatf("%s line %0d: %s", path, line_number, text));
    return 1'b0;
  endfunction

  function automatic bit read_events(string path);
    int          fd;
    int          line_number;
    string       line;
    string       action;
    int          arguments;
    real         time_ns;
    realtime     last_time;
    int          maxwait;
    int          exact_cycles;
    bit          end_seen;
    longint      number [3];
    logic [31:0] value [3];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      return 1'b0;
    end
    line_number = 0;
    last_time = 0.0;
    maxwait = DEFAULT_MAXWAIT;
    exact_cycles = 0;
    end_seen = 1'b0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      split_words(cut_comment(line, "#"));
      if (words.size() == 0) begin
        continue;
      end
      if (words.size() < 2 || !parse_real(words[0], time_ns)) begin
        $fclose(fd);
        return events_error(path, line_number, "expected TIME_NS ACTION");
      end
      if (time_ns < last_time) begin
        $fclose(fd);
        return events_error(path, line_number, "events are not sorted by time");
      end
      if (end_seen) begin
        $fclose(fd);
        return events_error(path, line_number, "event after end");
      end
      last_time = time_ns;
      action = words[1];
      arguments = words.size() - 2;

      if (action == "grid") begin
        if (arguments != 2 || !parse_decimal(words[2], number[0]) || !parse_decimal(words[3], number[1])
            || number[0] >= MAX_FRAMES) begin
          $fclose(fd);
          return events_error(path, line_number, "expected grid G CYCLE");
        end
        if (grid_frame.size() > 0 && (number[0] <= grid_frame[$] || number[1] <= grid_cycle[$])) begin
          $fclose(fd);
          return events_error(path, line_number, "grid frame and cycle must increase");
        end
        grid_frame.push_back(number[0]);
        grid_cycle.push_back(number[1]);

      end else if (action == "rst_dsp" || action == "rst_ref" || action == "presetn") begin
        if (arguments != 1 || (words[2] != "0" && words[2] != "1")) begin
          $fclose(fd);
          return events_error(path, line_number, "expected a reset level of 0 or 1");
        end
        event_time.push_back(time_ns);
        event_kind.push_back(action == "rst_dsp" ? EVENT_RST_DSP : action == "rst_ref" ? EVENT_RST_REF : EVENT_PRESETN);
        event_value.push_back(words[2] == "1" ? 1 : 0);
        event_name.push_back(action);

      end else if (action == "wr" || action == "wr_err") begin
        if (arguments != 2 || !parse_hex(words[2], 8, value[0]) || !parse_hex(words[3], 8, value[1]) || value[0] > 32'hfff) begin
          $fclose(fd);
          return events_error(path, line_number, "expected wr ADDR DATA in hex");
        end
        apb_time.push_back(time_ns);
        apb_kind.push_back(action == "wr" ? APB_WRITE : APB_WRITE_ERROR);
        apb_address.push_back(value[0]);
        apb_data.push_back(value[1]);
        apb_expect.push_back('0);
        apb_mask.push_back('0);
        apb_maxwait.push_back(maxwait);
        apb_cycles.push_back(exact_cycles);
        exact_cycles = 0;
        apb_line.push_back(line_number);

      end else if (action == "rd") begin
        if (arguments != 3 || !parse_hex(words[2], 8, value[0]) || !parse_hex(words[3], 8, value[1])
            || !parse_hex(words[4], 8, value[2]) || value[0] > 32'hfff) begin
          $fclose(fd);
          return events_error(path, line_number, "expected rd ADDR EXPECT MASK in hex");
        end
        apb_time.push_back(time_ns);
        apb_kind.push_back(APB_READ);
        apb_address.push_back(value[0]);
        apb_data.push_back('0);
        apb_expect.push_back(value[1]);
        apb_mask.push_back(value[2]);
        apb_maxwait.push_back(maxwait);
        apb_cycles.push_back(exact_cycles);
        exact_cycles = 0;
        apb_line.push_back(line_number);

      end else if (action == "rd_err") begin
        if (arguments != 1 || !parse_hex(words[2], 8, value[0]) || value[0] > 32'hfff) begin
          $fclose(fd);
          return events_error(path, line_number, "expected rd_err ADDR in hex");
        end
        apb_time.push_back(time_ns);
        apb_kind.push_back(APB_READ_ERROR);
        apb_address.push_back(value[0]);
        apb_data.push_back('0);
        apb_expect.push_back('0);
        apb_mask.push_back('0);
        apb_maxwait.push_back(maxwait);
        apb_cycles.push_back(exact_cycles);
        exact_cycles = 0;
        apb_line.push_back(line_number);

      end else if (action == "rd_cut") begin
        if (arguments != 1 || !parse_hex(words[2], 8, value[0]) || value[0] > 32'hfff) begin
          $fclose(fd);
          return events_error(path, line_number, "expected rd_cut ADDR in hex");
        end
        apb_time.push_back(time_ns);
        apb_kind.push_back(APB_READ_CUT);
        apb_address.push_back(value[0]);
        apb_data.push_back('0);
        apb_expect.push_back('0);
        apb_mask.push_back('0);
        apb_maxwait.push_back(maxwait);
        apb_cycles.push_back(exact_cycles);
        exact_cycles = 0;
        apb_line.push_back(line_number);

      end else if (action == "cycles") begin
        if (arguments != 1 || !parse_decimal(words[2], number[0]) || number[0] < 1 || number[0] > 1000
            || exact_cycles != 0) begin
          $fclose(fd);
          return events_error(path, line_number, "expected cycles N, once before an APB access");
        end
        exact_cycles = int'(number[0]);

      end else if (action == "test_mode") begin
        if (arguments != 1 || (words[2] != "0" && words[2] != "1")) begin
          $fclose(fd);
          return events_error(path, line_number, "expected test_mode 0 or 1");
        end
        event_time.push_back(time_ns);
        event_kind.push_back(EVENT_TEST_MODE);
        event_value.push_back(words[2] == "1" ? 1 : 0);
        event_name.push_back(action);

      end else if (action == "maxwait") begin
        if (arguments != 1 || !parse_decimal(words[2], number[0]) || number[0] < 1 || number[0] > 1000000) begin
          $fclose(fd);
          return events_error(path, line_number, "expected maxwait N");
        end
        maxwait = int'(number[0]);

      end else if (action == "lane_stopped") begin
        if (arguments != 3 || !parse_decimal(words[2], number[0]) || !parse_decimal(words[3], number[1])
            || !parse_decimal(words[4], number[2]) || number[0] >= longint'(LANES) || number[2] < number[1]
            || number[2] >= MAX_FRAMES) begin
          $fclose(fd);
          return events_error(path, line_number, "expected lane_stopped K FROM_G TO_G");
        end
        stop_lane.push_back(int'(number[0]));
        stop_from.push_back(number[1]);
        stop_to.push_back(number[2]);
        add_restart(int'(number[0]), number[2] + 1);

      end else if (action == "restart") begin
        if (arguments != 2 || !parse_decimal(words[2], number[0]) || !parse_decimal(words[3], number[1])
            || number[0] >= longint'(LANES) || number[1] >= MAX_FRAMES) begin
          $fclose(fd);
          return events_error(path, line_number, "expected restart K G");
        end
        add_restart(int'(number[0]), number[1]);

      end else if (action == "refill") begin
        if (arguments != 3 || !parse_decimal(words[2], number[0]) || !parse_decimal(words[3], number[1])
            || !parse_hex(words[4], 8, value[0]) || number[0] >= longint'(LANES) || number[1] >= MAX_FRAMES) begin
          $fclose(fd);
          return events_error(path, line_number, "expected refill K G DRIFT");
        end
        refill_lane.push_back(int'(number[0]));
        refill_frame.push_back(number[1]);
        refill_drift.push_back(int'(value[0]));

      end else if (action == "drift") begin
        if (arguments != 1 || !parse_hex(words[2], 8, value[0]) || drift_given) begin
          $fclose(fd);
          return events_error(path, line_number, "expected drift D, once");
        end
        drift_given = 1'b1;
        drift_expected = int'(value[0]);

      end else if (action == "first_valid") begin
        if (arguments != 3 || !parse_decimal(words[2], number[0]) || !parse_decimal(words[3], number[1])
            || !parse_decimal(words[4], number[2]) || number[0] >= longint'(LANES) || number[2] < number[1]
            || number[2] >= MAX_FRAMES) begin
          $fclose(fd);
          return events_error(path, line_number, "expected first_valid K GRID_G G");
        end
        first_lane.push_back(int'(number[0]));
        first_grid.push_back(number[1]);
        first_frame.push_back(number[2]);
        first_done.push_back(1'b0);

      end else if (action == "mark") begin
        if (arguments != 1) begin
          $fclose(fd);
          return events_error(path, line_number, "expected mark NAME");
        end
        event_time.push_back(time_ns);
        event_kind.push_back(EVENT_MARK);
        event_value.push_back(0);
        event_name.push_back(words[2]);

      end else if (action == "end") begin
        if (arguments != 0) begin
          $fclose(fd);
          return events_error(path, line_number, "end takes no arguments");
        end
        event_time.push_back(time_ns);
        event_kind.push_back(EVENT_END);
        event_value.push_back(0);
        event_name.push_back(action);
        end_time = time_ns;
        end_seen = 1'b1;

      end else begin
        $fclose(fd);
        return events_error(path, line_number, $sformatf("unknown action '%s'", action));
      end
    end
    $fclose(fd);
    if (!end_seen) begin
      return events_error(path, line_number, "no end event");
    end
    if (exact_cycles != 0) begin
      return events_error(path, line_number, "cycles without an APB access after it");
    end
    if (grid_frame.size() == 0) begin
      return events_error(path, line_number, "no grid event");
    end
    $display("READ %s: %0d timed events, %0d APB accesses, %0d grids, %0d stops, %0d restarts",
             path, event_time.size(), apb_time.size(), grid_frame.size(), stop_lane.size(), restart_lane.size());
    return 1'b1;
  endfunction

  // Echo the model's own figures, which are never used as results
  function automatic void echo_model_figures(string path);
    int    fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) != 0) begin
      split_words(cut_comment(cut_comment(line, "//"), "#"));
      if (words.size() == 3 && words[0] == "FIGURE") begin
        $display("MODEL %s %s", words[1], words[2]);
      end else if (words.size() == 2) begin
        $display("MODEL %s %s", words[0], words[1]);
      end
    end
    $fclose(fd);
  endfunction

  // Flags of each frame, bit k while lane k is stopped and bit 4 + k at its restart
  function automatic void build_frame_flags();
    longint last;
    last = lanes_in_lines;
    if (lanes_out_lines > last) begin
      last = lanes_out_lines;
    end
    foreach (stop_to[i]) begin
      if (stop_to[i] + 2 > last) begin
        last = stop_to[i] + 2;
      end
    end
    foreach (restart_frame[i]) begin
      if (restart_frame[i] + 1 > last) begin
        last = restart_frame[i] + 1;
      end
    end
    frame_flags = new[int'(last)];
    foreach (stop_lane[i]) begin
      for (longint frame = stop_from[i]; frame <= stop_to[i]; frame++) begin
        frame_flags[frame] |= 8'(1 << stop_lane[i]);
      end
    end
    foreach (restart_lane[i]) begin
      frame_flags[restart_frame[i]] |= 8'(1 << (4 + restart_lane[i]));
    end
  endfunction

  function automatic byte unsigned flags_of(longint frame);
    if (frame < 0 || frame >= longint'(frame_flags.size())) begin
      return 8'h00;
    end
    return frame_flags[frame];
  endfunction

  function automatic bit input_present(int lane, longint frame);
    if (frame < 0 || frame >= lanes_in_lines) begin
      return 1'b0;
    end
    return lanes_in_word[frame * LANES + lane][24];
  endfunction

  function automatic bit expected_known(int lane, longint frame);
    if (frame < 0 || frame >= lanes_out_lines) begin
      return 1'b1;
    end
    return lanes_out_known[frame * LANES + lane];
  endfunction

  function automatic logic [24:0] expected_word(int lane, longint frame);
    if (frame < 0 || frame >= lanes_out_lines) begin
      return '0;
    end
    return lanes_out_word[frame * LANES + lane][24:0];
  endfunction

  function automatic longint frame_start_cycle(longint frame);
    int segment;
    segment = 0;
    foreach (grid_frame[i]) begin
      if (grid_frame[i] <= frame) begin
        segment = i;
      end
    end
    return grid_cycle[segment] + (frame - grid_frame[segment]) * FRAME_CYCLES;
  endfunction

  // Run setup
  initial begin : run_setup
    string text;
    for (int lane = 0; lane < LANES; lane++) begin
      in_data[lane] = '0;
      outputs_compared[lane] = 0;
      lane_mismatches[lane] = 0;
      last_pulse_seen[lane] = 1'b0;
      last_pulse_frame[lane] = 0;
      last_pulse_cycle[lane] = 0;
      last_pulse_grid[lane] = -1;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
      finish_run();
    end
    if ($value$plusargs("cases=%s", text)) begin
      cases_root = text;
    end
    if ($value$plusargs("period_ns=%s", text)) begin
      if (!parse_real(text, period_ns) || period_ns < 2.5) begin
        report_error($sformatf("cannot use +period_ns=%s", text));
        finish_run();
      end
    end
    case_dir = {cases_root, "/", test_name};
    workload_run = test_name == "workload";
    latency_run = test_name == "latency";
    $display("BENCH test %s from %s, clk_dsp %0.4f ns, clk_ref %0.4f ns, pclk %0.1f ns",
             test_name, case_dir, period_ns, 3.0 * period_ns, PCLK_PERIOD);

    // Load the run
    if (!run_finished && read_table({case_dir, "/ref.hex"}, 1, 27, 1'b0)) begin
      ref_word = table_value;
      ref_lines = table_lines;
    end else begin
      finish_run();
    end
    if (!run_finished && read_table({case_dir, "/lanes_in.hex"}, LANES, 25, 1'b0)) begin
      lanes_in_word = table_value;
      lanes_in_lines = table_lines;
    end else begin
      finish_run();
    end
    if (!run_finished && read_table({case_dir, "/lanes_out.hex"}, LANES, 25, 1'b1)) begin
      lanes_out_word = table_value;
      lanes_out_known = table_known;
      lanes_out_lines = table_lines;
    end else begin
      finish_run();
    end
    if (!run_finished && latency_run) begin
      if (read_table({case_dir, "/lanes_out_nostep.hex"}, LANES, 25, 1'b1)) begin
        nostep_word = table_value;
        nostep_known = table_known;
        nostep_lines = table_lines;
      end else begin
        finish_run();
      end
    end
    if (!run_finished && !read_events({case_dir, "/events.txt"})) begin
      finish_run();
    end
    if (!run_finished) begin
      echo_model_figures({case_dir, "/figures.txt"});
      build_frame_flags();
      watchdog_time = end_time + WATCHDOG_MARGIN_FRAMES * FRAME_CYCLES * period_ns;
      $display("WATCHDOG at frame %0d (%0.1f us)",
               longint'(watchdog_time / (FRAME_CYCLES * period_ns)), watchdog_time / 1000.0);
      setup_done = 1'b1;
    end
  end

  // clk_dsp and the lane ports
  initial begin : dsp_clock
    realtime edge_time;
    wait (setup_done);
    for (longint cycle = 0; ; cycle++) begin
      edge_time = (cycle + 0.5) * period_ns;
      wait_until(edge_time - SAMPLE_AHEAD);
      check_cycle();
      wait_until(edge_time);
      clk_dsp = 1'b1;
      wait_until(edge_time + DRIVE_DELAY);
      start_cycle(cycle);
      wait_until(edge_time + period_ns / 2.0);
      clk_dsp = 1'b0;
    end
  end

  function automatic void start_cycle(longint cycle);
    logic [31:0]  word;
    byte unsigned flags;
    current_cycle = cycle;
    while (grid_next < grid_frame.size() && grid_cycle[grid_next] <= cycle) begin
      current_grid = grid_next;
      grid_next++;
      $display("GRID frame %0d begins at dsp cycle %0d (%0.3f ns)", grid_frame[current_grid], cycle, $realtime);
    end
    current_in_grid = current_grid >= 0;
    if (!current_in_grid) begin
      return;
    end
    dsp_checks_on = 1'b1;
    current_frame = grid_frame[current_grid] + (cycle - grid_cycle[current_grid]) / FRAME_CYCLES;
    current_phase = int'((cycle - grid_cycle[current_grid]) % FRAME_CYCLES);
    flags = flags_of(current_frame);
    for (int lane = 0; lane < LANES; lane++) begin
      current_checked[lane] = expected_known(lane, current_frame);
      lane_stopped_now[lane] = flags[lane];
    end

    // Drive each present sample for the one cycle of phase 7
    for (int lane = 0; lane < LANES; lane++) begin
      word = '0;
      if (current_phase == INPUT_PHASE && current_frame < lanes_in_lines) begin
        word = lanes_in_word[current_frame * LANES + lane];
      end
      in_valid[lane] = word[24];
      in_data[lane] = word[24] ? word[23:0] : 24'h0;
    end

    if (current_phase == 0 && current_frame > 0 && current_frame % PROGRESS_FRAMES == 0 && !run_finished) begin
      $display("FRAME %0d at %0.1f us: %0d valid outputs compared, %0d mismatches",
               current_frame, $realtime / 1000.0,
               outputs_compared[0] + outputs_compared[1] + outputs_compared[2] + outputs_compared[3],
               mismatch_count);
    end
  endfunction

  // Compare every lane output in the cycle that is ending
  function automatic void check_cycle();
    logic [24:0] got;
    logic [24:0] expected;
    if (!current_in_grid || run_finished) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      got = {out_valid[lane], out_data[lane]};
      if (current_checked[lane]) begin
        expected = current_phase == OUTPUT_PHASE ? expected_word(lane, current_frame) : 25'h0;
        if (got !== expected) begin
          report_mismatch(lane, got, expected);
        end else if (expected[24]) begin
          outputs_compared[lane]++;
        end
      end
      if (got[24] === 1'b1) begin
        record_pulse(lane);
        check_first_valid(lane);
      end
      if (latency_run && lane < 2 && current_phase == OUTPUT_PHASE) begin
        compare_nostep(lane, got);
      end
    end
  endfunction

  // First out_valid of a lane after the release that starts a grid
  function automatic void check_first_valid(int lane);
    foreach (first_lane[i]) begin
      if (first_lane[i] != lane || first_done[i] || grid_frame[current_grid] != first_grid[i]) begin
        continue;
      end
      first_done[i] = 1'b1;
      // Print past the error limit, since earlier faults of the same release can fill it
      if (current_frame != first_frame[i] || current_phase != OUTPUT_PHASE) begin
        error_count++;
        other_errors++;
        $display("ERROR %0.3f ns: lane %0d: first out_valid after the release at frame %0d in frame %0d phase %0d, expected frame %0d phase %0d",
                 $realtime, lane, first_grid[i], current_frame, current_phase, first_frame[i], OUTPUT_PHASE);
      end else begin
        $display("FIRST lane %0d: first out_valid after the release at frame %0d in frame %0d phase %0d, as expected",
                 lane, first_grid[i], current_frame, current_phase);
      end
    end
  endfunction

  function automatic void report_mismatch(int lane, logic [24:0] got, logic [24:0] expected);
    mismatch_count++;
    error_count++;
    lane_mismatches[lane]++;
    mismatch_lane.push_back(lane);
    mismatch_frame.push_back(current_frame);
    if (mismatch_count <= DETAIL_LIMIT) begin
      $display("MISMATCH lane %0d frame %0d phase %0d (dsp cycle %0d, %0.3f ns): out_valid %b out_data %h, expected %b %h",
               lane, current_frame, current_phase, current_cycle, $realtime, got[24], got[23:0], expected[24], expected[23:0]);
    end
  endfunction

  // A gap counts when the lane ran with a sample in every frame between the two outputs
  function automatic bit steady_between(int lane, longint first, longint last);
    if (last <= first) begin
      return 1'b0;
    end
    for (longint frame = first - OUTPUT_FRAMES - 1; frame <= last - OUTPUT_FRAMES - 1; frame++) begin
      if (!input_present(lane, frame)) begin
        return 1'b0;
      end
    end
    for (longint frame = first - OUTPUT_FRAMES; frame <= last; frame++) begin
      if ((flags_of(frame) & 8'(8'h11 << lane)) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void record_pulse(int lane);
    longint gap;
    pulse_lane.push_back(lane);
    pulse_frame.push_back(current_frame);
    if (last_pulse_seen[lane] && last_pulse_grid[lane] == current_grid
        && steady_between(lane, last_pulse_frame[lane], current_frame)) begin
      gap = current_cycle - last_pulse_cycle[lane];
      gaps_measured++;
      if (gap > longest_gap) begin
        longest_gap = gap;
      end
    end
    last_pulse_seen[lane] = 1'b1;
    last_pulse_frame[lane] = current_frame;
    last_pulse_cycle[lane] = current_cycle;
    last_pulse_grid[lane] = current_grid;
  endfunction

  // Find where lane 0 first leaves the step-free run and where lane 1 follows
  function automatic void compare_nostep(int lane, logic [24:0] got);
    logic [24:0] reference;
    if (current_frame >= nostep_lines || !nostep_known[current_frame * LANES + lane]) begin
      return;
    end
    reference = nostep_word[current_frame * LANES + lane][24:0];
    if (got === reference) begin
      return;
    end
    if (lane == 0 && !step_seen) begin
      step_seen = 1'b1;
      step_frame = current_frame;
      step_cycle = current_cycle;
      $display("LATENCY lane 0 leaves the step-free output in frame %0d (dsp cycle %0d)", current_frame, current_cycle);
    end
    if (lane == 1 && !effect_seen) begin
      effect_seen = 1'b1;
      effect_frame = current_frame;
      $display("LATENCY lane 1 leaves the step-free output in frame %0d (dsp cycle %0d)", current_frame, current_cycle);
    end
  endfunction

  // Lane outputs against the frame schedule
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_checks
    stopped_lane_idle: assert property (
      @(posedge clk_dsp) disable iff (!dsp_checks_on || run_finished)
      lane_stopped_now[lane] |-> out_valid[lane] == 1'b0
    ) else report_error($sformatf("assertion: lane %0d out_valid high while stopped, frame %0d", lane, current_frame));

    valid_in_output_phase: assert property (
      @(posedge clk_dsp) disable iff (!dsp_checks_on || run_finished || !current_checked[lane])
      out_valid[lane] |-> current_phase == OUTPUT_PHASE
    ) else report_error($sformatf("assertion: lane %0d out_valid high in phase %0d of frame %0d", lane, current_phase, current_frame));

    data_zero_when_idle: assert property (
      @(posedge clk_dsp) disable iff (!dsp_checks_on || run_finished || !current_checked[lane])
      out_valid[lane] == 1'b0 |-> out_data[lane] == 24'h0
    ) else report_error($sformatf("assertion: lane %0d out_data not 0 without out_valid, frame %0d", lane, current_frame));
  end

  // clk_ref and the reference stream
  initial begin : ref_clock
    realtime edge_time;
    logic [31:0] word;
    wait (setup_done);
    for (longint cycle = 0; ; cycle++) begin
      edge_time = (3 * cycle + 1) * period_ns;
      wait_until(edge_time);
      clk_ref = 1'b1;
      wait_until(edge_time + DRIVE_DELAY);
      word = cycle < ref_lines ? ref_word[cycle] : 32'h0;
      ref_valid = word[26];
      ref_carrier = word[25:24];
      ref_data = word[23:0];
      wait_until(edge_time + 1.5 * period_ns);
      clk_ref = 1'b0;
    end
  end

  // pclk, with the slave's outputs sampled just before each edge
  initial begin : apb_clock
    realtime edge_time;
    bit      completing_read;
    wait (setup_done);
    for (longint cycle = 0; ; cycle++) begin
      edge_time = PCLK_OFFSET + cycle * PCLK_PERIOD;
      wait_until(edge_time - SAMPLE_AHEAD);
      apb_ready_sampled = apb_ready;
      apb_slverr_sampled = apb_slverr;
      apb_rdata_sampled = apb_rdata;
      completing_read = apb_sel && apb_enable && !apb_write && apb_ready_sampled === 1'b1;
      if (apb_checks_on && !completing_read && apb_rdata_sampled !== 32'h0) begin
        report_error($sformatf("apb_rdata %h outside a completing read", apb_rdata_sampled));
      end
      wait_until(edge_time);
      pclk = 1'b1;

      // Judge the slave's outputs once a pclk edge has seen presetn low
      if (presetn === 1'b0) begin
        apb_checks_on = 1'b1;
      end
      wait_until(edge_time + PCLK_PERIOD / 2.0);
      pclk = 1'b0;
    end
  end

  // APB master: one access at a time, in the order of events.txt
  initial begin : apb_master
    int index;
    wait (setup_done);
    index = 0;
    @(posedge pclk);
    forever begin
      if (index < apb_time.size() && apb_time[index] <= $realtime + TIME_TOLERANCE && !run_finished) begin
        apb_busy = 1'b1;
        apb_access(index);
        index++;
        apb_done = index;
        apb_busy = 1'b0;
      end else begin
        if (apb_sel) begin
          #(DRIVE_DELAY);
          apb_sel = 1'b0;
          apb_enable = 1'b0;
          apb_write = 1'b0;
          apb_addr = '0;
          apb_wdata = '0;
        end
        @(posedge pclk);
      end
    end
  end

  task automatic apb_access(int index);
    int    cycles;
    bit    is_write;
    bit    expect_error;
    bit    pass;
    string name;
    is_write = apb_kind[index] == APB_WRITE || apb_kind[index] == APB_WRITE_ERROR;
    expect_error = apb_kind[index] == APB_WRITE_ERROR || apb_kind[index] == APB_READ_ERROR;
    name = apb_kind[index] == APB_WRITE ? "wr" : apb_kind[index] == APB_WRITE_ERROR ? "wr_err"
         : apb_kind[index] == APB_READ ? "rd" : apb_kind[index] == APB_READ_CUT ? "rd_cut" : "rd_err";

    // Setup phase
    #(DRIVE_DELAY);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = is_write;
    apb_addr = apb_address[index][11:0];
    apb_wdata = is_write ? apb_data[index] : 32'h0;
    @(posedge pclk);

    // Access phase until PREADY
    #(DRIVE_DELAY);
    apb_enable = 1'b1;
    cycles = 0;
    while (1) begin
      @(posedge pclk);
      cycles++;

      // Leave a cut access at the first edge with presetn low, answer unseen
      if (apb_kind[index] == APB_READ_CUT && presetn === 1'b0) begin
        $display("APB %0.1f ns %s 0x%03h: cut by presetn after %0d cycles", $realtime, name,
                 apb_address[index][11:0], cycles);
        #(DRIVE_DELAY);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_addr = '0;
        return;
      end
      if (apb_kind[index] == APB_READ_CUT && apb_ready_sampled === 1'b1) begin
        report_error($sformatf("APB %s 0x%03h (events line %0d) complete after %0d pclk cycles, before presetn",
                               name, apb_address[index][11:0], apb_line[index], cycles));
        return;
      end
      if (apb_ready_sampled === 1'b1) begin
        break;
      end
      if (apb_ready_sampled !== 1'b0) begin
        report_error($sformatf("APB %s 0x%03h (events line %0d): apb_ready is %b", name, apb_address[index][11:0],
                               apb_line[index], apb_ready_sampled));
      end
      if (cycles >= apb_maxwait[index]) begin
        report_error($sformatf("APB %s 0x%03h (events line %0d) not complete after %0d pclk cycles", name,
                               apb_address[index][11:0], apb_line[index], cycles));
        finish_run();
        return;
      end
    end
    if (cycles > apb_longest) begin
      apb_longest = cycles;
    end

    // Check the completing cycle where the run gives it
    if (apb_cycles[index] != 0 && cycles != apb_cycles[index]) begin
      report_error($sformatf("APB %s 0x%03h (events line %0d) complete after %0d pclk cycles, expected exactly %0d",
                             name, apb_address[index][11:0], apb_line[index], cycles, apb_cycles[index]));
    end

    // Check the response
    pass = apb_slverr_sampled === expect_error;
    if (apb_kind[index] == APB_READ) begin
      pass = pass && (apb_rdata_sampled & apb_mask[index]) === apb_expect[index];
    end
    if (apb_kind[index] == APB_READ && apb_address[index][11:0] == LOOP_POSITION_ADDRESS) begin
      position_read.push_back(apb_rdata_sampled);
    end
    if (apb_kind[index] == APB_READ_ERROR) begin
      pass = pass && apb_rdata_sampled === 32'h0;
    end
    if (is_write) begin
      $display("APB %0.1f ns %s 0x%03h 0x%08h: slverr %b after %0d cycles", $realtime, name,
               apb_address[index][11:0], apb_data[index], apb_slverr_sampled, cycles);
    end else begin
      $display("APB %0.1f ns %s 0x%03h: 0x%08h slverr %b after %0d cycles", $realtime, name,
               apb_address[index][11:0], apb_rdata_sampled, apb_slverr_sampled, cycles);
    end
    if (!pass) begin
      report_error($sformatf("APB %s 0x%03h (events line %0d): got 0x%08h slverr %b, expected 0x%08h under mask 0x%08h slverr %b",
                             name, apb_address[index][11:0], apb_line[index], apb_rdata_sampled, apb_slverr_sampled,
                             apb_expect[index], apb_mask[index], expect_error));
    end
  endtask

  // Timed events
  initial begin : event_player
    wait (setup_done);
    foreach (event_time[i]) begin
      wait_until(event_time[i]);
      if (run_finished) begin
        break;
      end
      case (event_kind[i])
        EVENT_RST_DSP: begin
          rst_dsp_n = event_value[i][0];
          $display("EVENT %0.3f ns rst_dsp_n %0d", $realtime, event_value[i]);
        end
        EVENT_RST_REF: begin
          rst_ref_n = event_value[i][0];
          $display("EVENT %0.3f ns rst_ref_n %0d", $realtime, event_value[i]);
        end
        EVENT_PRESETN: begin
          presetn = event_value[i][0];
          $display("EVENT %0.3f ns presetn %0d", $realtime, event_value[i]);
        end
        EVENT_TEST_MODE: begin
          test_mode = event_value[i][0];
          $display("EVENT %0.3f ns test_mode %0d", $realtime, event_value[i]);
        end
        EVENT_MARK: begin
          $display("MARK %s", event_name[i]);
        end
        default: begin
          if (apb_busy || apb_done < apb_time.size()) begin
            report_error($sformatf("%0d of %0d APB accesses complete at the end", apb_done, apb_time.size()));
          end
          finish_run();
        end
      endcase
    end
  end

  initial begin : watchdog
    wait (setup_done);
    wait_until(watchdog_time);
    if (!run_finished) begin
      report_error($sformatf("watchdog: the run did not end by frame %0d",
                             longint'(watchdog_time / (FRAME_CYCLES * period_ns))));
      finish_run();
    end
  end

  // Figures of the workload run
  function automatic void workload_figures();
    longint next_stop;
    longint first_output;
    bit     exact;
    int     restarts [LANES];
    int     fewest;
    longint latency;
    longint worst_latency;
    longint lane_latency [LANES];
    worst_latency = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      restarts[lane] = 0;
      lane_latency[lane] = -1;
    end
    foreach (restart_lane[i]) begin
      if (restart_frame[i] > current_frame) begin
        continue;
      end
      next_stop = current_frame + 1;
      foreach (stop_lane[j]) begin
        if (stop_lane[j] == restart_lane[i] && stop_from[j] >= restart_frame[i] && stop_from[j] < next_stop) begin
          next_stop = stop_from[j];
        end
      end
      // Outputs of the two frames after a restart can still belong to samples from before it
      first_output = -1;
      foreach (pulse_lane[j]) begin
        if (pulse_lane[j] == restart_lane[i] && pulse_frame[j] >= restart_frame[i] + OUTPUT_FRAMES) begin
          first_output = pulse_frame[j];
          break;
        end
      end
      if (first_output < 0 || first_output >= next_stop) begin
        $display("NOTE lane %0d restart at frame %0d gave no output before frame %0d; not counted",
                 restart_lane[i], restart_frame[i], next_stop);
        continue;
      end
      latency = first_output - restart_frame[i];
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > lane_latency[restart_lane[i]]) begin
        lane_latency[restart_lane[i]] = latency;
      end
      exact = 1'b1;
      foreach (mismatch_lane[j]) begin
        if (mismatch_lane[j] == restart_lane[i] && mismatch_frame[j] >= restart_frame[i] && mismatch_frame[j] < next_stop) begin
          exact = 1'b0;
        end
      end
      if (exact) begin
        restarts[restart_lane[i]]++;
      end
    end
    fewest = restarts[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (restarts[lane] < fewest) begin
        fewest = restarts[lane];
      end
    end
    $display("RESTARTS followed by exact output: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d",
             restarts[0], restarts[1], restarts[2], restarts[3]);
    $display("RESTARTS largest latency in samples: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d",
             lane_latency[0], lane_latency[1], lane_latency[2], lane_latency[3]);

    if (gaps_measured == 0) begin
      report_error("cycles_per_sample: no two outputs of a lane with a sample in every frame");
    end else begin
      $display("FIGURE cycles_per_sample %0d", longest_gap);
    end
    if (worst_latency < 0) begin
      report_error("restart_latency_samples: no restart gave output");
    end else begin
      $display("FIGURE restart_latency_samples %0d", worst_latency);
    end
    $display("FIGURE restarts_per_lane %0d", fewest);
  endfunction

  // Drift at the end, from the last two LOOP_POSITION reads. The run ends with
  // no residual in the loop, so each frame between them moves the position by
  // exactly 0x10000 plus the drift. The number of frames is taken as the
  // nearest whole number of 0x10000 steps, which is right while that number
  // times the drift stays below half a sample.
  function automatic void drift_figures();
    longint difference;
    longint steps;
    longint excess;
    longint drift;
    longint next_refill;
    bit     output_seen;
    bit     exact;
    int     counted;
    string  verdict;
    if (!drift_given) begin
      report_error("drift_end: the run gives no drift line");
    end else if (position_read.size() < 2) begin
      report_error($sformatf("drift_end: %0d LOOP_POSITION reads complete, 2 needed", position_read.size()));
    end else begin
      difference = longint'(position_read[$] - position_read[$ - 1]);
      steps = (difference + POSITION_STEP / 2) / POSITION_STEP;
      excess = difference - steps * POSITION_STEP;
      if (steps < 1 || excess % steps != 0) begin
        report_error($sformatf("drift_end: positions %h and %h are not whole frames of one drift apart",
                               position_read[$ - 1], position_read[$]));
      end else begin
        drift = excess / steps;
        $display("DRIFT positions %h and %h, %0d frames apart: drift %0d (0x%h), model %0d",
                 position_read[$ - 1], position_read[$], steps, drift, 32'(drift), drift_expected);
        $display("FIGURE drift_end %0d", drift);
        if (drift == 0) begin
          report_error("drift_end is 0, so the run tested no drift");
        end
        if (drift != longint'(drift_expected)) begin
          report_error($sformatf("drift_end %0d differs from the model's %0d", drift, drift_expected));
        end
      end
    end

    // Refills that started with a non-zero drift and were followed by exact output.
    // Only an output within 16 frames of the refill counts, because a later
    // sample's replica may no longer hold any refilled sample.
    counted = 0;
    foreach (refill_lane[i]) begin
      if (refill_drift[i] == 0 || refill_frame[i] > current_frame) begin
        continue;
      end
      next_refill = current_frame + 1;
      foreach (refill_lane[j]) begin
        if (refill_lane[j] == refill_lane[i] && refill_frame[j] > refill_frame[i] && refill_frame[j] < next_refill) begin
          next_refill = refill_frame[j];
        end
      end
      output_seen = 1'b0;
      foreach (pulse_lane[j]) begin
        if (pulse_lane[j] == refill_lane[i] && pulse_frame[j] >= refill_frame[i] + OUTPUT_FRAMES
            && pulse_frame[j] <= refill_frame[i] + REFILL_OUTPUT_FRAMES && pulse_frame[j] < next_refill) begin
          output_seen = 1'b1;
        end
      end
      exact = 1'b1;
      foreach (mismatch_lane[j]) begin
        if (mismatch_lane[j] == refill_lane[i] && mismatch_frame[j] >= refill_frame[i] && mismatch_frame[j] < next_refill) begin
          exact = 1'b0;
        end
      end
      verdict = !output_seen ? "no output within 16 frames" : exact ? "exact output" : "mismatches";
      $display("REFILL lane %0d frame %0d drift %0d: %s", refill_lane[i], refill_frame[i], refill_drift[i], verdict);
      if (output_seen && exact) begin
        counted++;
      end
    end
    $display("FIGURE drift_refills %0d", counted);
    if (counted == 0) begin
      report_error("drift_refills is 0: no refill with a non-zero drift was followed by exact output within 16 frames");
    end
  endfunction

  // Figure of the latency run
  function automatic void latency_figure();
    longint cycles;
    if (!step_seen || !effect_seen) begin
      report_error($sformatf("loop_latency_cycles: no difference from the step-free run in lane %0d", step_seen ? 1 : 0));
      return;
    end
    if (effect_frame <= step_frame) begin
      report_error($sformatf("loop_latency_cycles: lane 1 differs in frame %0d, not after lane 0 (frame %0d)",
                             effect_frame, step_frame));
      return;
    end

    // Lane 1's first changed output was computed from the state of two frames before
    cycles = frame_start_cycle(effect_frame - OUTPUT_FRAMES) - step_cycle;
    $display("FIGURE loop_latency_cycles %0d", cycles);
    if (cycles > LOOP_LATENCY_LIMIT) begin
      report_error($sformatf("loop_latency_cycles %0d exceeds %0d", cycles, LOOP_LATENCY_LIMIT));
    end
  endfunction

  // Summary and verdict
  function automatic void finish_run();
    int compared;
    if (run_finished) begin
      return;
    end
    if (setup_done) begin
      if (workload_run) begin
        workload_figures();
      end
      if (latency_run) begin
        latency_figure();
        drift_figures();
      end
    end
    foreach (first_lane[i]) begin
      if (!first_done[i]) begin
        error_count++;
        other_errors++;
        $display("ERROR %0.3f ns: lane %0d: no out_valid after the release at frame %0d, expected one in frame %0d",
                 $realtime, first_lane[i], first_grid[i], first_frame[i]);
      end
    end
    compared = outputs_compared[0] + outputs_compared[1] + outputs_compared[2] + outputs_compared[3];
    $display("SUMMARY %s: frame %0d at %0.1f us, %0d valid outputs matched (lanes %0d %0d %0d %0d)",
             test_name, current_frame, $realtime / 1000.0, compared,
             outputs_compared[0], outputs_compared[1], outputs_compared[2], outputs_compared[3]);
    $display("SUMMARY %0d mismatches (lanes %0d %0d %0d %0d), %0d other errors, %0d of %0d APB accesses done, longest %0d pclk cycles",
             mismatch_count, lane_mismatches[0], lane_mismatches[1], lane_mismatches[2], lane_mismatches[3],
             other_errors, apb_done, apb_time.size(), apb_longest);
    run_finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

endmodule
