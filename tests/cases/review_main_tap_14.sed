s/assign tap_prompt = {1'b0, main_tap};/assign tap_prompt = (main_tap == 5'd14) ? 6'd13 : {1'b0, main_tap};/
