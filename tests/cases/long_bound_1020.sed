# Fail the window check at d_lo = WINDOW_WORDS - 3
s/16'(WINDOW_WORDS - 3)/16'(WINDOW_WORDS - 4)/
