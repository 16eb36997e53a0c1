# Broadcast bad case: lane 2's loop inputs untimed

set_false_path -to [get_pins u_lane2/loop_*]
