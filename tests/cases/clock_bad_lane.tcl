# Bad lane clock: a trunk of delay cells ahead of the whole clk_lane tree

set net [[[ord::get_db_block] findBTerm clk_lane] getNet]
for {set index 0} {$index < 6} {incr index} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -buffer_name bad_trunk -net_name bad_trunk_net
}
