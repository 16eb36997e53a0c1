s/position\[16 +: WINDOW_BITS\]/WINDOW_BITS'(position[24:16])/g
