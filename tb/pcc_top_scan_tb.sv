// Top-level scan shift bench

module pcc_top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;

  logic        clock;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  wire [23:0] out_data [LANES];
  wire [LANES-1:0] out_valid;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;

  // Shift mode: every clock from the tester, resets released, data inputs quiet
  tridymite_pcc dut (
    .lane0_in_data   (24'h0),
    .lane0_in_valid  (1'b0),
    .lane0_out_data  (out_data[0]),
    .lane0_out_valid (out_valid[0]),
    .lane1_in_data   (24'h0),
    .lane1_in_valid  (1'b0),
    .lane1_out_data  (out_data[1]),
    .lane1_out_valid (out_valid[1]),
    .lane2_in_data   (24'h0),
    .lane2_in_valid  (1'b0),
    .lane2_out_data  (out_data[2]),
    .lane2_out_valid (out_valid[2]),
    .lane3_in_data   (24'h0),
    .lane3_in_valid  (1'b0),
    .lane3_out_data  (out_data[3]),
    .lane3_out_valid (out_valid[3]),
    .ref_data        (24'h0),
    .ref_carrier     (2'h0),
    .ref_valid       (1'b0),
    .clk_ref         (clock),
    .rst_ref_n       (1'b1),
    .apb_addr        (12'h0),
    .apb_sel         (1'b0),
    .apb_enable      (1'b0),
    .apb_write       (1'b0),
    .apb_wdata       (32'h0),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .pclk            (clock),
    .presetn         (1'b1),
    .clk_dsp         (clock),
    .rst_dsp_n       (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  pcc_scan_driver #(.CHAINS(20)) u_driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Lane reset pins, which must stay released through the whole shift
  wire [2*LANES-1:0] lane_resets = {
    dut.u_lane3.rst_ref_n, dut.u_lane3.rst_lane_n,
    dut.u_lane2.rst_ref_n, dut.u_lane2.rst_lane_n,
    dut.u_lane1.rst_ref_n, dut.u_lane1.rst_lane_n,
    dut.u_lane0.rst_ref_n, dut.u_lane0.rst_lane_n
  };

  int reset_events = 0;

  // Watch every change after the first edge, glitches included
  always @(lane_resets) begin
    if ($realtime > 0.0 && lane_resets !== '1) begin
      reset_events++;
      if (reset_events <= 10) begin
        $display("SCAN reset lane pins %b at %0.3f ns (rst_ref_n, rst_lane_n from lane 3 down)", lane_resets, $realtime);
      end
    end
  end

  final begin
    $display("SCAN reset events %0d", reset_events);
  end

endmodule
