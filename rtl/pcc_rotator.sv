// Doppler rotator

module pcc_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic [8:0] sine_index;
  logic [8:0] cosine_index;
  logic [11:0] sine_magnitude;
  logic [11:0] cosine_magnitude;

  logic [LATENCY-1:0] valid;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;
  logic signed [12:0] scaled_i;
  logic signed [12:0] scaled_q;

  // Fold the angle into the first quadrant
  assign quadrant = angle[9:8];
  assign offset = angle[7:0];
  assign mirrored = 9'd256 - {1'b0, offset};
  assign sine_index = quadrant[0] ? mirrored : {1'b0, offset};
  assign cosine_index = quadrant[0] ? {1'b0, offset} : mirrored;

  pcc_sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_magnitude)
  );

  pcc_sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_magnitude)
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

  // Gate the operand, product and output stages
  logic operand_clk;
  logic product_clk;
  logic output_clk;

  pcc_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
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

  // Register the sample with the signed sine and cosine.
  // The table peaks at 2047, so the negated values still fit in 12 bits.
  always_ff @(posedge operand_clk) begin
    y_i <= in_data[23:12];
    y_q <= in_data[11:0];
    sine <= quadrant[1] ? -sine_magnitude : sine_magnitude;
    cosine <= (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;
  end

  // Complex multiply and scale.
  // A sum is at most 2048 * sqrt(2) * 2048 in magnitude, so 24 bits hold it.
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
