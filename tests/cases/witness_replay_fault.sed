s/sweep_addr <= sweep_addr + 8'd1;/sweep_addr <= sweep_addr + 8'd2;/
