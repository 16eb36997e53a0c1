# ECO edits that must be refused: a spare that an earlier ECO took, and one
# off the grid

set taken [lindex [used_spares] 0]
use_spare $taken "stat_idle once more"
use_spare spare_r99c99_inv_1_0 "a spare off the grid"

new_net refused
rewire $taken A eco_refused
rewire spare_r99c99_inv_1_0 A eco_refused
