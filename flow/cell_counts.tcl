# Cell counts of a netlist by level and by module instance

lassign $argv netlist level
set lefs [concat $::env(FLOW_CELL_LEF) $::env(FLOW_SRAM_LEF)]

# Read cell sizes from the LEF files
set size [dict create]
foreach lef $lefs {
  set file [open $lef]
  set master ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
    if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set size $master [expr {$width * $height}]
      set master ""
    }
  }
  close $file
}

# Count the instances of the netlist by the first two levels of their names
set skip {module endmodule input output inout wire assign reg}
set counts [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s*\($} $line -> master name]} continue
  if {$master in $skip} continue
  set parts [split $name .]
  set first [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(own)"}]
  set second [expr {[llength $parts] > 2 ? "$first.[lindex $parts 1]" : $first}]
  set area [expr {[dict exists $size $master] ? [dict get $size $master] : 0.0}]
  set kind [expr {[string match RM_* $master] || ![dict exists $size $master] ? "blocks" : "cells"}]
  foreach key [list [list total] [list module $first] [list submodule $second]] {
    dict incr counts [list {*}$key $kind count]
    set old [expr {[dict exists $counts [list {*}$key $kind area]] ? [dict get $counts [list {*}$key $kind area]] : 0.0}]
    dict set counts [list {*}$key $kind area] [expr {$old + $area}]
  }
}
close $file

proc figure {counts key kind what} {
  set entry [list {*}$key $kind $what]
  if {[dict exists $counts $entry]} { return [dict get $counts $entry] }
  return 0
}

# Print the level, then each module and its submodules
puts [format "%-10s %-40s %8s %12s %6s %12s" kind name cells "area um2" blocks "block um2"]
puts [format "%-10s %-40s %8d %12.0f %6d %12.0f" level $level \
  [figure $counts total cells count] [figure $counts total cells area] \
  [figure $counts total blocks count] [figure $counts total blocks area]]
set modules [lsort -unique [lmap key [dict keys $counts] {expr {[lindex $key 0] eq "module" ? [lindex $key 1] : [continue]}}]]
foreach module $modules {
  puts [format "%-10s %-40s %8d %12.0f %6d %12.0f" module $module \
    [figure $counts [list module $module] cells count] [figure $counts [list module $module] cells area] \
    [figure $counts [list module $module] blocks count] [figure $counts [list module $module] blocks area]]
}
set submodules [lsort -unique [lmap key [dict keys $counts] {expr {[lindex $key 0] eq "submodule" && [string first . [lindex $key 1]] > 0 ? [lindex $key 1] : [continue]}}]]
foreach submodule $submodules {
  puts [format "%-10s %-40s %8d %12.0f %6d %12.0f" submodule $submodule \
    [figure $counts [list submodule $submodule] cells count] [figure $counts [list submodule $submodule] cells area] \
    [figure $counts [list submodule $submodule] blocks count] [figure $counts [list submodule $submodule] blocks area]]
}
