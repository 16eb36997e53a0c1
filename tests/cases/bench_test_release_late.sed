s/^    \.A1 (rst_n),/    .A1 (rst_n \&\& stage1_q),/
