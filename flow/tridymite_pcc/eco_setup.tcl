# tridymite_pcc ECO settings

# Registers whose next state the release 1.1 patch changes or adds, as the
# timer prints their names: the status response's bit 5 and the two new
# registers of the reference-loss bit
set eco_registers {
  {u_apb_regs.u_dsp_side.response_q\[5\]$*}
  {u_apb_regs.u_dsp_side.locked_q$*}
  {u_apb_regs.u_dsp_side.ref_lost_q$*}
}

# A new register takes the clk_dsp leaf net and the reset leaf net of its
# unit that are nearest to its place and have room within the kit's fanout
# limit of 8. The tree builder fills most leaves to the limit.
set eco_neighbours {u_apb_regs.u_dsp_side.*_q$_DFF*_PP0*}
set eco_clock_drivers {clkbuf_leaf_*_clk_dsp}
set eco_fanout 8

# New fill takes the flow's prefix, so that the sign-off's frozen placement
# can name it
set eco_fill_prefix FILLER_

# Repair of the new paths keeps this much setup slack on placement estimates,
# since sign-off's extraction of the routed wires read 0.6 ns less on the
# status response's bit 5 than the placement estimate
set eco_setup_margin 0.8
