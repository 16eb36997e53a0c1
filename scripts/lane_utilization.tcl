# Lane utilization at a stage

source [file join [file dirname [info script]] .. flow lib.tcl]
source $flow_root/flow/$flow_level/setup.tcl

set stage $::env(FLOW_STAGE)
puts "utilization of $flow_level at $stage, from $flow_dir/$stage.odb"
read_db $flow_dir/$stage.odb

# A bad case edits the database before the measurement
if {[info exists ::env(FLOW_CASE)]} {
  puts "applying case $::env(FLOW_CASE)"
  source $::env(FLOW_CASE)
}

# Placed cells and macros over the core, fill cells left out
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $target_utilization}]
puts [format "FIGURE core_area_um2 %.0f" $core_area]
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE macro_area_um2 %.0f" $macro_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]

# Before the tree the lane must leave room for it and for repair; once routed
# it must come within the tolerance of the target on either side.
if {$stage eq "6_final"} {
  set ok [expr {abs($utilization - $target) <= $utilization_tolerance}]
  set rule [format "within %.1f points of %.0f%%" $utilization_tolerance $target]
} else {
  set ok [expr {$utilization <= $target}]
  set rule [format "at most %.0f%% before the tree" $target]
}
if {$ok} {
  puts [format "PASS lane_utilization: %.2f%% at %s, %s" $utilization $stage $rule]
} else {
  puts [format "FAIL lane_utilization: %.2f%% at %s, wanted %s" $utilization $stage $rule]
  exit 1
}
