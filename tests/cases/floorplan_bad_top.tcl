# Bad top floorplan: three faults the floorplan check must find

# Stretch the die to four times its width
set width [$die dx]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 4 * $width}]]
set die [$block getDieArea]

# Move the residual power SRAM into the channel below lane 3, west of the spine
set sram [lindex [masters_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation [$core xMin] [$core yMin]
$sram setPlacementStatus LOCKED

# Move lane 1 10 um south, which widens its channel to lane 0 past 25 um
set lane [$block findInst u_lane1]
$lane setPlacementStatus PLACED
set box [$lane getBBox]
$lane setLocation [$box xMin] [expr {[$box yMin] - 10 * [$block getDbUnitsPerMicron]}]
$lane setPlacementStatus LOCKED
