# Gate tree bad case: a flop that takes the first gate's clock as data

# Pick the gate by its cell, so that the case needs no instance name
set planted_gate [lindex [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] 0]
set planted_net [get_nets -of_objects [get_pins -of_objects $planted_gate -filter "name == GCLK"]]

# Add the flop with its data pin on the gated clock
make_instance planted_clock_data sg13g2_dfrbpq_1
if {![connect_pin $planted_net planted_clock_data/D]} {
  error "cannot connect planted_clock_data/D to [get_full_name $planted_net]"
}
puts "clock as data at planted_clock_data/D, below [get_full_name $planted_gate]"
