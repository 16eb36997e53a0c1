# Gate bad case: the first clock gate's enable arriving 1.5 periods late

# Pick the gate by its cell, so that the case needs no instance name
set late_gate [lindex [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] 0]
set late_pin [get_pins -of_objects $late_gate -filter "name == GATE"]
set late_clock [lindex [get_property [get_pins -of_objects $late_gate -filter "name == CLK"] clocks] 0]

set_input_delay -clock $late_clock [expr {1.5 * [get_property $late_clock period]}] $late_pin
puts "late enable at [get_full_name $late_gate], clock [get_full_name $late_clock]"
