s/assign command_open = !phase_q\[3\];/assign command_open = 1'b1;/
