# Bad lane floorplan: five faults the floorplan check must find

# Turn the snapshot SRAM to R0, so that its pins face the south edge
set sram [lindex [masters_of RM_IHPSG13_1P_512x32_c2_bm_bist] 0]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus LOCKED

# Move in_valid to the north edge
set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - $height}] [expr {100000 + $width}] [$die yMax]

# Cut scan chain 1 after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in[1]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} { set first [$iterm getInst] }
}
set next [[$first findITerm Q] getNet]
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

# Lay a row under the window SRAM
set window [lindex [masters_of RM_IHPSG13_2P_512x32_c2_bm_bist] 0]
set row [lindex [$block getRows] 0]
set box [$window getBBox]
odb::dbRow_create $block bad_row [$row getSite] [$box xMin] [expr {[$box yMin] + 3780}] R0 HORIZONTAL 100 [[$row getSite] getWidth]

# Make the die one row taller than the fixed outline
set outline [$block getDieArea]
$block setDieArea [odb::new_Rect [$outline xMin] [$outline yMin] [$outline xMax] [expr {[$outline yMax] + 3780}]]
