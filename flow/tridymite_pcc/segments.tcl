# Spine segments opposite each lane

# Cell density and overflow of each spine segment at global placement. The
# overflow counts, in bins of segment_bin, the cell area above the placement
# density in each bin's free area, as a share of the segment's cell area.
proc report_level_placement {report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set right [$core xMax]
  set bin [expr {round($::segment_bin * $units)}]
  set file [open $report w]
  puts $file [format "%-10s %12s %12s %12s %8s %9s" segment "free um2" "cells um2" "macros um2" density overflow]
  foreach name $::lane_instances {
    set lane [[$block findInst $name] getBBox]
    set left [$lane xMax]
    set low [$lane yMin]
    set high [$lane yMax]
    set columns [expr {int(ceil(double($right - $left) / $bin))}]
    set rows [expr {int(ceil(double($high - $low) / $bin))}]
    set cells [dict create]
    set blocked [dict create]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $low || [$box yMin] >= $high} continue
      set area [expr {double([$box dx]) * [$box dy]}]
      if {[[$inst getMaster] isBlock]} {
        # Blocked area of each bin under the macro
        for {set column 0} {$column < $columns} {incr column} {
          for {set row 0} {$row < $rows} {incr row} {
            set x0 [expr {max($left + $column * $bin, [$box xMin])}]
            set x1 [expr {min($left + ($column + 1) * $bin, [$box xMax], $right)}]
            set y0 [expr {max($low + $row * $bin, [$box yMin])}]
            set y1 [expr {min($low + ($row + 1) * $bin, [$box yMax], $high)}]
            if {$x1 > $x0 && $y1 > $y0} {
              dict incr blocked "$column $row" [expr {($x1 - $x0) * ($y1 - $y0)}]
              set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
            }
          }
        }
      } else {
        set column [expr {int(([$box xMin] + [$box dx] / 2 - $left) / $bin)}]
        set row [expr {int(([$box yMin] + [$box dy] / 2 - $low) / $bin)}]
        if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows} continue
        dict set cells "$column $row" [expr {([dict exists $cells "$column $row"] ? [dict get $cells "$column $row"] : 0.0) + $area}]
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set free [expr {double($right - $left) * ($high - $low) - $macro_area}]
    set over 0.0
    dict for {key area} $cells {
      lassign $key column row
      set width [expr {min($bin, $right - ($left + $column * $bin))}]
      set height [expr {min($bin, $high - ($low + $row * $bin))}]
      set room [expr {double($width) * $height - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0)}]
      set over [expr {$over + max(0.0, $area - $::place_density * $room)}]
    }
    set scale [expr {double($units) * $units}]
    puts $file [format "%-10s %12.0f %12.0f %12.0f %8.3f %9.3f" $name [expr {$free / $scale}] [expr {$cell_area / $scale}] \
      [expr {$macro_area / $scale}] [expr {$free > 0 ? $cell_area / $free : 0}] [expr {$cell_area > 0 ? $over / $cell_area : 0}]]
  }
  close $file
  puts [read [set file [open $report]]][close $file]
}
