s/subtract_second <= (phase == 4'd4) || (phase == 4'd6) || (phase == 4'd8);/subtract_second <= (phase == 4'd4) || (phase == 4'd8);/
