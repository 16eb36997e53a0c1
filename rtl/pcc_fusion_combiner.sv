// Weighted sum of the lane errors

module pcc_fusion_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       phase,
  input  logic [3:0]       contributes,
  input  logic [3:0][7:0]  weight,
  input  logic [3:0][14:0] timing_term,
  input  logic [3:0][14:0] phase_term,
  output logic [17:0]      error
);

  logic select_low_pair;
  logic select_high_pair;
  logic select_timing;

  // Decode the lane pair one cycle ahead: phase terms of lanes 0 and 1 in
  // phase 11 and of lanes 2 and 3 in phase 0, timing terms in phases 1 and 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_low_pair <= 1'b0;
      select_high_pair <= 1'b0;
      select_timing <= 1'b0;
    end else begin
      select_low_pair <= (phase == 4'd10) || (phase == 4'd0);
      select_high_pair <= (phase == 4'd11) || (phase == 4'd1);
      select_timing <= (phase == 4'd0) || (phase == 4'd1);
    end
  end

  logic [3:0]         weighted;
  logic [3:0][14:0]   term;
  logic signed [8:0]  weight_a;
  logic signed [8:0]  weight_b;
  logic signed [14:0] term_a;
  logic signed [14:0] term_b;

  // Select a lane pair, phase terms first because they are ready first
  assign weighted = contributes & {{2{select_high_pair}}, {2{select_low_pair}}};
  assign term = select_timing ? timing_term : phase_term;

  always_comb begin
    weight_a = weighted[0] ? {1'b0, weight[0]} : 9'd0;
    weight_b = weighted[1] ? {1'b0, weight[1]} : 9'd0;
    term_a = term[0];
    term_b = term[1];
    if (select_high_pair) begin
      weight_a = weighted[2] ? {1'b0, weight[2]} : 9'd0;
      weight_b = weighted[3] ? {1'b0, weight[3]} : 9'd0;
      term_a = term[2];
      term_b = term[3];
    end
  end

  // Weight two lanes a cycle
  logic signed [22:0] product_a;
  logic signed [22:0] product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= '0;
      product_b <= '0;
    end else begin
      product_a <= weight_a * term_a;
      product_b <= weight_b * term_b;
    end
  end

  logic signed [24:0] pair_sum;
  logic signed [24:0] pair_total;
  logic signed [20:0] lane_scaled;
  logic [17:0]        lane_error;

  assign pair_total = 25'(product_a) + 25'(product_b);
  assign lane_scaled = 21'((pair_sum + pair_total) >>> 4);

  // Saturate to 18 bits
  always_comb begin
    if (lane_scaled[20:17] != {4{lane_scaled[20]}}) begin
      lane_error = lane_scaled[20] ? 18'h20000 : 18'h1ffff;
    end else begin
      lane_error = lane_scaled[17:0];
    end
  end

  // Sum over the lanes. The pair sum runs freely, because it is read only in
  // phases 1 and 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
    end else begin
      pair_sum <= pair_total;
    end
  end

  logic in_reset;

  // Open every gate while reset is asserted. A simulation that starts in
  // reset gives the asynchronous reset no edge, and a bank behind a closed
  // gate would keep its start value.
  assign in_reset = !rst_n;

  logic error_enable;
  logic error_clk;

  // Hold eP in phases 2 and 3 and eT in 4 and 5
  assign error_enable = in_reset || (phase == 4'd1) || (phase == 4'd3);

  pcc_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= lane_error;
    end
  end

endmodule
