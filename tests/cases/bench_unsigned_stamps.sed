s/^    assign lead_passed\[pair\] = lead\[pair\]\[31\];/    assign lead_passed[pair] = (phase_q[0] ? command_stamp[pair + 2] : command_stamp[pair]) <= frame_next;/
s/^    assign lead_reached\[pair\] = lead\[pair\]\[31\] || (lead\[pair\] == 32'd0);/    assign lead_reached[pair] = (phase_q[0] ? command_stamp[pair + 2] : command_stamp[pair]) <= frame_next + 32'd1;/
