# Layout picture of a routed level

foreach lef $::env(IMAGE_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# About 450 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longest / 450.0}] $::env(IMAGE_OUT)
