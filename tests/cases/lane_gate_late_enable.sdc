# Lane gate bad case: lane 2's enable arriving 13 ns after its clock edge

set_input_delay -clock clk_dsp 13.0 [get_pins {u_clock_reset.u_lane_control2.gate_q*/Q}]
