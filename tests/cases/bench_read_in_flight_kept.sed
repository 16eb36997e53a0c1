s/^        finish        = snap_ack\[lane_q\] || lane_in_reset\[lane_q\];/        finish        = snap_ack[lane_q];/
