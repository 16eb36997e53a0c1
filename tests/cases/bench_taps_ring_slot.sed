# Write the full ring's update one slot early
s/ring_\([iq]\)\[DUE-1\]\[j\] <= written_\([iq]\)\[j\];/ring_\1[DUE-2][j] <= written_\2[j];/
