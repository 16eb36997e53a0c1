s/((phase == 4'd7) \&\& running)/(1'b0 \&\& running)/
