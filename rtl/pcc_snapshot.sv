// Residual snapshot memory

module pcc_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        arm,
  input  logic        res_valid,
  input  logic [23:0] res_data,
  input  logic        res_sat,
  input  logic        req,
  input  logic [8:0]  addr,
  output logic [31:0] rdata,
  output logic        ack,
  output logic        busy,
  output logic        done,
  output logic        idle
);

  logic [8:0]  write_address;
  logic        write_now;
  logic        read_waiting;
  logic        read_now;
  logic        read_returning;
  logic [8:0]  read_address;
  logic [31:0] memory_rdata;

  // Capture the next 512 residuals after an arm
  logic write_load;
  logic write_clk;

  assign write_now = busy & res_valid;
  assign write_load = arm | write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (arm) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (write_now && write_address == 9'd511) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // Open in reset, so that an event simulator resets the address when the
  // reset starts low
  pcc_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 9'd0;
    end else if (arm) begin
      write_address <= 9'd0;
    end else begin
      write_address <= write_address + 9'd1;
    end
  end

  // Hold a read request until a cycle without a capture write
  assign read_now = read_waiting & ~write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_returning <= 1'b0;
      ack <= 1'b0;
    end else begin
      read_waiting <= req | (read_waiting & write_now);
      read_returning <= read_now;
      ack <= read_returning;
    end
  end

  logic read_clk;

  pcc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (req),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= addr;
  end

  assign idle = ~(read_waiting | read_returning | ack);

  pcc_sram_1p512x32 u_snapshot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (write_now | read_now),
    .we      (write_now),
    .addr    (write_now ? write_address : read_address),
    .wdata   ({7'h00, res_sat, res_data}),
    .rdata   (memory_rdata)
  );

  // Drive read data only with the ack
  assign rdata = ack ? memory_rdata : 32'd0;

endmodule
