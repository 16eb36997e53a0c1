# Bad top clock: delay cells between lane 2's clock gate and its clk_lane pin

set gate [[ord::get_db_block] findInst u_clock_reset.u_lane_gate2.u_cell]
set net [[$gate findITerm GCLK] getNet]
for {set index 0} {$index < 3} {incr index} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -buffer_name bad_gated -net_name bad_gated_net
}
