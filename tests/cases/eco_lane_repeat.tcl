# ECO edits: stat_idle repeated through two spare inverters

# Port buffer of stat_idle and the net into it
set port_buffer [port_driver stat_idle]
set source [net_of $port_buffer A]

# Inverter pair from the nearest cluster, so the port keeps its function
set first [nearest_free_spare sg13g2_inv_1 $port_buffer]
use_spare $first "!stat_idle"
set second [nearest_free_spare sg13g2_inv_1 $port_buffer]
use_spare $second "stat_idle"

new_net stat_idle_inverted
new_net stat_idle_repeated
rewire $first A $source
rewire $first Y eco_stat_idle_inverted
rewire $second A eco_stat_idle_inverted
rewire $second Y eco_stat_idle_repeated
rewire $port_buffer A eco_stat_idle_repeated
