s/(phase_q\[0\] ? command_stamp\[pair + 2\] : command_stamp\[pair\])/(phase_q[0] ? command_stamp[pair] : command_stamp[pair + 2])/
