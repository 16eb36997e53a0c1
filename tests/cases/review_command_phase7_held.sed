s/assign command_open = !phase_q\[3\];/assign command_open = !phase_q[3] \&\& phase_q != 4'd7;/
