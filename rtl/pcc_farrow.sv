// Cubic Farrow resampler

module pcc_farrow
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] position,
  // verilator lint_on UNUSEDSIGNAL
  output logic        rd_en,
  output logic [WINDOW_BITS-1:0] rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] rd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        y_next,
  output logic        y_valid,
  output logic [23:0] y_data
);

  localparam int LATENCY = 10;

  logic [LATENCY-1:0] started;
  logic [WINDOW_BITS-1:0] issue_address;
  logic [9:0]         issue_mu;
  logic [9:0]         stage_mu;

  // Record the cycles since each start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      started <= {started[LATENCY-2:0], start};
    end
  end

  assign y_next = started[LATENCY-2];
  assign y_valid = started[LATENCY-1];

  // Gate each stage on its cycle after the start
  logic       issue_clk;
  logic [8:1] stage_clk;
  logic       accumulator_clk;

  pcc_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  for (genvar stage = 1; stage <= 8; stage++) begin : g_stage
    pcc_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (started[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  pcc_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (|started[4:1]),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Issue x[-1] at once, then x[0], x[1], x[2] in the next three cycles
  assign rd_en = start | (|started[2:0]);
  assign rd_addr = start ? position[16 +: WINDOW_BITS] - WINDOW_BITS'(1) : issue_address;

  always_ff @(posedge clk) begin
    if (start) begin
      issue_address <= position[16 +: WINDOW_BITS];
    end else if (|started[2:0]) begin
      issue_address <= issue_address + WINDOW_BITS'(1);
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_mu <= position[15:6];
  end

  // Keep mu for the later steps before the next start replaces it
  always_ff @(posedge stage_clk[3]) begin
    stage_mu <= issue_mu;
  end

  // I in bits 23:12, Q in bits 11:0.
  // Starts are at least four cycles apart, so every register below is read
  // before the next evaluation writes it and needs no copy per stage.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [11:0] x;
    logic signed [13:0] triple;
    logic signed [14:0] quintuple;
    logic signed [14:0] c3_term;
    logic signed [15:0] c2_term;
    logic signed [14:0] c3;
    logic signed [15:0] c2;
    logic signed [11:0] x_m1;
    logic signed [11:0] x_0;
    logic signed [11:0] x_0_held;
    logic signed [12:0] c1;
    logic signed [15:0] multiplicand;
    logic signed [15:0] addend;
    logic signed [15:0] scaled;
    logic signed [15:0] t_first;
    logic signed [15:0] t2;
    logic signed [13:0] q3;
    logic signed [13:0] y_sum;
    logic signed [11:0] y;

    assign x = rd_data[12*part +: 12];

    // Accumulate C3 and C2 as x[-1], x[0], x[1], x[2] arrive
    assign triple = 14'(x) + (14'(x) <<< 1);
    assign quintuple = 15'(x) + (15'(x) <<< 2);

    always_comb begin
      if (started[1]) begin
        c3_term = -15'(x);
        c2_term = 16'(x) <<< 1;
      end else if (started[2]) begin
        c3_term = 15'(triple);
        c2_term = -16'(quintuple);
      end else if (started[3]) begin
        c3_term = -15'(triple);
        c2_term = 16'(x) <<< 2;
      end else begin
        c3_term = 15'(x);
        c2_term = -16'(x);
      end
    end

    always_ff @(posedge accumulator_clk) begin
      if (started[1]) begin
        c3 <= c3_term;
        c2 <= c2_term;
      end else begin
        c3 <= c3 + c3_term;
        c2 <= c2 + c2_term;
      end
    end

    always_ff @(posedge stage_clk[1]) begin
      x_m1 <= x;
    end

    always_ff @(posedge stage_clk[2]) begin
      x_0 <= x;
    end

    always_ff @(posedge stage_clk[3]) begin
      c1 <= 13'(x) - 13'(x_m1);
    end

    always_ff @(posedge stage_clk[4]) begin
      x_0_held <= x_0;
    end

    // All three Horner steps share one multiplier, in cycles 6, 7 and 8 after
    // the start. Starts at least four cycles apart never put two evaluations
    // on the same cycle. Each step adds its term after the shift, and the
    // first one gives floor(C3*mu/1024) + C2.
    always_comb begin
      if (started[5]) begin
        multiplicand = 16'(c3);
        addend = c2;
      end else if (started[6]) begin
        multiplicand = t_first;
        addend = 16'(c1);
      end else begin
        multiplicand = t2;
        addend = '0;
      end
    end

    assign scaled = 16'((26'(multiplicand) * 26'($signed({1'b0, stage_mu}))) >>> 10) + addend;

    always_ff @(posedge stage_clk[5]) begin
      t_first <= scaled;
    end

    always_ff @(posedge stage_clk[6]) begin
      t2 <= scaled;
    end

    always_ff @(posedge stage_clk[7]) begin
      q3 <= 14'(scaled >>> 1);
    end

    // Add x[0] and saturate
    assign y_sum = 14'(x_0_held) + q3;

    always_comb begin
      if (y_sum > 14'sd2047) begin
        y = 12'sd2047;
      end else if (y_sum < -14'sd2048) begin
        y = -12'sd2048;
      end else begin
        y = y_sum[11:0];
      end
    end

    always_ff @(posedge stage_clk[8]) begin
      y_data[12*part +: 12] <= y;
    end
  end

endmodule
