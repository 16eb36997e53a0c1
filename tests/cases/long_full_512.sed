# Set full after 512 slots, the base product's window
s/assign full_slot  = 16'(WINDOW_WORDS)/assign full_slot  = 16'd512/
