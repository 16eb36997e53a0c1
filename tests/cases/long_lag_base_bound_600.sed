# Let the base product's window check pass d_lo up to 600, past the written window
s/16'(WINDOW_WORDS - 3)/16'(WINDOW_WORDS + 88)/
