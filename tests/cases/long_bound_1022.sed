# Let the window check pass d_lo = WINDOW_WORDS - 2
s/16'(WINDOW_WORDS - 3)/16'(WINDOW_WORDS - 2)/
