// Farrow resampler with starts at least four cycles apart

module pcc_farrow_envelope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_request,
  input  logic [31:0] position,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        y_valid,
  output logic [23:0] y_data
);

  // Pass a request only four cycles or more after the last start, as the
  // lane's frame plan does
  logic [1:0] since;
  logic       start;

  assign start = start_request && since == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 2'd3;
    end else if (start) begin
      since <= 2'd0;
    end else if (since != 2'd3) begin
      since <= since + 2'd1;
    end
  end

  pcc_farrow u_farrow (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (start),
    .position (position),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data),
    .y_valid  (y_valid),
    .y_data   (y_data)
  );

endmodule
