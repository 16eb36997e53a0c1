// Residual subtractor

module pcc_subtract (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               calculate,
  input  logic               sample_valid,
  input  logic [23:0]        sample,
  input  logic signed [35:0] replica_i,
  input  logic signed [35:0] replica_q,
  output logic [23:0]        difference,
  output logic               out_valid,
  output logic [23:0]        out_data,
  output logic               out_sat,
  output logic [23:0]        residual,
  output logic signed [12:0] residual_sum,
  output logic signed [12:0] residual_difference,
  output logic               residual_valid
);

  function automatic logic [11:0] saturate12(input logic signed [21:0] value);
    if (value > 22'sd2047) begin
      return 12'h7ff;
    end else if (value < -22'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Subtract the scaled replica
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;
  logic signed [21:0] raw_i;
  logic signed [21:0] raw_q;

  assign scaled_i = 21'(replica_i >>> 15);
  assign scaled_q = 21'(replica_q >>> 15);
  assign raw_i = 22'($signed(sample[23:12])) - 22'(scaled_i);
  assign raw_q = 22'($signed(sample[11:0])) - 22'(scaled_q);
  assign difference = {saturate12(raw_i), saturate12(raw_q)};

  // sat12 clipped e_I or e_Q
  logic clipped;

  assign clipped = (raw_i > 22'sd2047) || (raw_i < -22'sd2048)
                || (raw_q > 22'sd2047) || (raw_q < -22'sd2048);

  // Drive the output for one cycle
  logic output_load;
  logic output_clk;

  assign output_load = calculate && sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_load;
    end
  end

  // Clock the data only to load it and to clear it a cycle later
  pcc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load || out_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= output_load ? difference : '0;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sat <= 1'b0;
    end else begin
      out_sat <= output_load && clipped;
    end
  end

  // Hold the residual for the coefficient update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else if (calculate) begin
      residual_valid <= sample_valid;
    end
  end

  logic residual_clk;

  pcc_clock_gate u_gate_residual (
    .clk         (clk),
    .enable      (calculate),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  // Add the residual's parts for the update's products, e_I + e_Q and e_Q - e_I
  always_ff @(posedge residual_clk) begin
    residual <= difference;
    residual_sum <= 13'($signed(difference[23:12])) + 13'($signed(difference[11:0]));
    residual_difference <= 13'($signed(difference[11:0])) - 13'($signed(difference[23:12]));
  end

endmodule
