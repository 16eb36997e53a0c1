// Cubic Farrow resampler

module pcc_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] position,
  // verilator lint_on UNUSEDSIGNAL
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] rd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        y_valid,
  output logic [23:0] y_data
);

  localparam int LATENCY = 10;

  logic [LATENCY-1:0] started;
  logic [8:0]         issue_address;
  logic [9:0]         issue_mu;
  logic [9:0]         stage_mu;
  logic signed [13:0] mu_wide;
  logic signed [13:0] weight;

  // Record the cycles since each start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      started <= {started[LATENCY-2:0], start};
    end
  end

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
    .enable      (|started[3:1]),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Issue x[-1] at once, then x[0], x[1], x[2] in the next three cycles
  assign rd_en = start | (|started[2:0]);
  assign rd_addr = start ? position[24:16] - 9'd1 : issue_address;

  always_ff @(posedge clk) begin
    if (start) begin
      issue_address <= position[24:16];
    end else if (|started[2:0]) begin
      issue_address <= issue_address + 9'd1;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_mu <= position[15:6];
  end

  // Fold the first Horner step into one weight per sample.
  // floor(C3*mu/1024) + C2 equals floor(sum of x[i]*w[i] / 1024), so the
  // products can be accumulated as the words arrive instead of after x[2].
  assign mu_wide = {4'd0, issue_mu};

  always_ff @(posedge clk) begin
    if (started[0]) begin
      weight <= 14'sd2048 - mu_wide;
    end else if (started[1]) begin
      weight <= 14'sd3 * mu_wide - 14'sd5120;
    end else if (started[2]) begin
      weight <= 14'sd4096 - 14'sd3 * mu_wide;
    end else if (started[3]) begin
      weight <= mu_wide - 14'sd1024;
    end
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
    logic signed [25:0] product;
    logic signed [25:0] sum;
    logic signed [25:0] accumulator;
    logic signed [11:0] x_m1;
    logic signed [11:0] x_0;
    logic signed [11:0] x_0_held;
    logic signed [12:0] c1;
    logic signed [15:0] t1;
    logic signed [15:0] multiplicand;
    logic signed [15:0] scaled;
    logic signed [15:0] q2;
    logic signed [15:0] t2;
    logic signed [13:0] q3;
    logic signed [13:0] y_sum;
    logic signed [11:0] y;

    assign x = rd_data[12*part +: 12];

    // Accumulate x[i] * w[i] as x[-1], x[0], x[1], x[2] arrive
    assign product = 26'(x) * 26'(weight);
    assign sum = started[1] ? product : accumulator + product;

    always_ff @(posedge accumulator_clk) begin
      accumulator <= sum;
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
      t1 <= sum[25:10];
      x_0_held <= x_0;
    end

    // Second and third Horner steps.
    // They share one multiplier, in cycles 6 and 8 after the start. Starts at
    // least four cycles apart never put two evaluations on the same cycle.
    assign multiplicand = started[5] ? t1 : t2;
    assign scaled = 16'((26'(multiplicand) * 26'($signed({1'b0, stage_mu}))) >>> 10);

    always_ff @(posedge stage_clk[5]) begin
      q2 <= scaled;
    end

    always_ff @(posedge stage_clk[6]) begin
      t2 <= q2 + 16'(c1);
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
