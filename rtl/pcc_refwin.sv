// Reference window

module pcc_refwin
  import pcc_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic [23:0] ref_data,
  input  logic [WINDOW_BITS-1:0] ref_addr,
  input  logic        ref_valid,
  input  logic        scan_en,
  input  logic        clk_lane,
  input  logic        rd_en,
  input  logic [WINDOW_BITS-1:0] rd_addr,
  output logic [31:0] rd_data
);

  logic        write_valid;
  logic [WINDOW_BITS-1:0] write_address;
  logic [23:0] write_data;

  // Register the write port beside the macro
  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= ref_valid;
    end
  end

  logic write_clk;

  pcc_clock_gate u_gate_write (
    .clk         (clk_ref),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= ref_addr;
    write_data <= ref_data;
  end

  // The long-window derivative's design entries define PCC_LONG_WINDOW, and
  // its package sets WINDOW_WORDS to 1024. The condition opens no scope, so the
  // base product's instance paths stay as they are.
`ifdef PCC_LONG_WINDOW
  pcc_sram_2p1024x32 u_window (
`else
  pcc_sram_2p512x32 u_window (
`endif
    .wr_clk  (clk_ref),
    .wr_en   (write_valid),
    .wr_addr (write_address),
    .wr_data ({8'h00, write_data}),
    .rd_clk  (clk_lane),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

endmodule
