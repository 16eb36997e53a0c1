# Drop bit 9 of both window addresses, so the 1024-word SRAM acts as a 512-word window
s/^\(    \.A_ADDR *\)(wr_addr),/\1({1'b0, wr_addr[8:0]}),/
s/^\(    \.B_ADDR *\)(rd_addr),/\1({1'b0, rd_addr[8:0]}),/
