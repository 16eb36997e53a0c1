// Weighted sum of the lane errors

module pcc_fusion_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       phase,
  input  logic [3:0][22:0] weighted_term,
  output logic [17:0]      error
);

  logic signed [24:0] total;
  logic signed [20:0] lane_scaled;
  logic [17:0]        lane_error;

  // Sum the lanes' weighted terms, which each lane forms on its own
  // multipliers, and scale by 2^-4
  assign total = 25'(signed'(weighted_term[0])) + 25'(signed'(weighted_term[1]))
               + 25'(signed'(weighted_term[2])) + 25'(signed'(weighted_term[3]));
  assign lane_scaled = 21'(total >>> 4);

  // Saturate to 18 bits
  always_comb begin
    if (lane_scaled[20:17] != {4{lane_scaled[20]}}) begin
      lane_error = lane_scaled[20] ? 18'h20000 : 18'h1ffff;
    end else begin
      lane_error = lane_scaled[17:0];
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
