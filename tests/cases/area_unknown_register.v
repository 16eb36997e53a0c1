// Netlist with a register of no known function
module tridymite_pcc(clk_dsp, rst_dsp_n, apb_rdata);
  input clk_dsp;
  input rst_dsp_n;
  output [31:0] apb_rdata;
  wire \u_fusion.u_loop.spare_total[0] ;
  wire _1_;
  sg13g2_inv_1 _2_ (
    .A(\u_fusion.u_loop.spare_total[0] ),
    .Y(_1_)
  );
  sg13g2_dfrbpq_1 \u_fusion.u_loop.spare_total[0]$_DFF_PP0_  (
    .Q(\u_fusion.u_loop.spare_total[0] ),
    .CLK(clk_dsp),
    .D(_1_),
    .RESET_B(rst_dsp_n)
  );
endmodule
