# Never set full
s/full_q <= 1'b1;/full_q <= 1'b0;/
