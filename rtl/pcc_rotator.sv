// Doppler rotator

module pcc_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_next,
  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic [9:0]  angle,
  output logic        out_valid,
  output logic [23:0] out_data
);

  localparam int LATENCY = 3;

  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [8:0] mirrored;
  logic [8:0] table_index;
  logic [11:0] magnitude;

  logic [LATENCY-1:0] valid;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;
  logic signed [12:0] scaled_i;
  logic signed [12:0] scaled_q;

  // Fold the angle into the first quadrant.
  // One table serves both: the cosine is read in the cycle before the sample
  // arrives (in_next) and the sine with the sample (in_valid).
  assign quadrant = angle[9:8];
  assign offset = angle[7:0];
  assign mirrored = 9'd256 - {1'b0, offset};
  assign table_index = (quadrant[0] ^ in_next) ? mirrored : {1'b0, offset};

  pcc_sine_rom u_sine_rom (
    .index (table_index),
    .value (magnitude)
  );

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // Gate the cosine, sine, product and output stages
  logic cosine_clk;
  logic sine_clk;
  logic product_clk;
  logic output_clk;

  pcc_clock_gate u_gate_cosine (
    .clk         (clk),
    .enable      (in_next),
    .test_enable (scan_en),
    .gated_clk   (cosine_clk)
  );

  pcc_clock_gate u_gate_sine (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sine_clk)
  );

  pcc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  pcc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Register the signed cosine and sine.
  // The table peaks at 2047, so the negated values still fit in 12 bits.
  always_ff @(posedge cosine_clk) begin
    cosine <= (quadrant[1] ^ quadrant[0]) ? -magnitude : magnitude;
  end

  always_ff @(posedge sine_clk) begin
    sine <= quadrant[1] ? -magnitude : magnitude;
  end

  // Complex multiply and scale.
  // The sample is taken from the resampler's output register, which holds it
  // for four cycles after in_valid, because starts are four cycles apart.
  // A sum is at most 2048 * sqrt(2) * 2048 in magnitude, so 24 bits hold it.
  assign y_i = in_data[23:12];
  assign y_q = in_data[11:0];

  always_ff @(posedge product_clk) begin
    scaled_i <= 13'((24'(y_i) * 24'(cosine) - 24'(y_q) * 24'(sine)) >>> 11);
    scaled_q <= 13'((24'(y_i) * 24'(sine) + 24'(y_q) * 24'(cosine)) >>> 11);
  end

  // Saturate
  function automatic logic [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7ff;
    end else if (value < -13'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  always_ff @(posedge output_clk) begin
    out_data <= {saturate(scaled_i), saturate(scaled_q)};
  end

endmodule
