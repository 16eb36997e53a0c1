# North-south traffic along the spine

# Counts, at cuts across the spine every few micrometres, the nets whose
# global-route guides on the vertical layers cross the cut, and the vertical
# tracks left there after the router's adjustments and the macros' blockages.
set dir $::env(FLOW_DIR)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_final"}]
set step [expr {[info exists ::env(TRAFFIC_STEP)] ? $::env(TRAFFIC_STEP) : 10.0}]
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_level tridymite_pcc
set flow_dir $dir
proc flow_fail {message} {
  puts "FAIL spine_traffic: $message"
  exit 1
}
source $root/flow/tridymite_pcc/setup.tcl

read_db $dir/$stage.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spine from the lanes' east edges to the east core edge
set spine_left 0
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  lappend lanes $inst
  set spine_left [expr {max($spine_left, [[$inst getBBox] xMax])}]
}
if {[llength $lanes] != [llength $lane_instances]} { flow_fail "found [llength $lanes] lanes" }
set spine_right [$core xMax]
set bottom [$core yMin]
set top [$core yMax]
set step_dbu [expr {round($step * $units)}]
set cuts [expr {int(($top - $bottom) / $step_dbu)}]
puts [format "spine from x %.2f to %.2f um, %d cuts %.1f um apart" \
  [expr {double($spine_left) / $units}] [expr {double($spine_right) / $units}] $cuts $step]

# Vertical layers, their pitch and the router's share held back
set vertical {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
  set name [$layer getName]
  set level [$layer getRoutingLevel]
  if {$level > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} continue
  set share 0.0
  foreach {layers value} $route_adjustments {
    set range [split $layers -]
    set low [[[ord::get_db_tech] findLayer [lindex $range 0]] getRoutingLevel]
    set high [[[ord::get_db_tech] findLayer [lindex $range end]] getRoutingLevel]
    if {$level >= $low && $level <= $high} { set share $value }
  }
  dict set vertical $name [list [$layer getPitch] $share $level]
}
if {![dict size $vertical]} { flow_fail "no vertical routing layer" }

# Tracks across the spine at each cut, less what the macros block
set metal4 [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
set capacity {}
for {set cut 0} {$cut < $cuts} {incr cut} {
  set y [expr {$bottom + $cut * $step_dbu + $step_dbu / 2}]
  set tracks 0.0
  dict for {name entry} $vertical {
    lassign $entry pitch share level
    set free [expr {$spine_right - $spine_left}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || $level > $metal4} continue
      set box [$inst getBBox]
      if {[$box yMin] > $y || [$box yMax] < $y} continue
      set x0 [expr {max([$box xMin], $spine_left)}]
      set x1 [expr {min([$box xMax], $spine_right)}]
      if {$x1 > $x0} { set free [expr {$free - ($x1 - $x0)}] }
    }
    set tracks [expr {$tracks + double($free) / $pitch * (1.0 - $share)}]
  }
  lappend capacity $tracks
}

# Nets whose vertical guides cross each cut inside the spine
set crossing [lrepeat $cuts 0]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set hit {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $vertical $layer]} continue
    set box [$guide getBox]
    if {[$box xMax] <= $spine_left || [$box xMin] >= $spine_right} continue
    incr guides
    set first [expr {int(ceil(double([$box yMin] - $bottom) / $step_dbu - 0.5))}]
    set last [expr {int(floor(double([$box yMax] - $bottom) / $step_dbu - 0.5))}]
    for {set cut [expr {max($first, 0)}]} {$cut <= min($last, $cuts - 1)} {incr cut} {
      dict set hit $cut 1
    }
  }
  foreach cut [dict keys $hit] {
    lset crossing $cut [expr {[lindex $crossing $cut] + 1}]
  }
}
if {!$guides} { flow_fail "no global-route guide in the spine; route the level first" }
puts "read $guides vertical guides in the spine"

# What lies west of each cut: a lane's pin band, the rest of a lane, a channel
proc opposite {y} {
  foreach inst $::lanes {
    set box [$inst getBBox]
    if {$y >= [$box yMin] && $y <= [$box yMax]} { return [$inst getName] }
  }
  return channel
}
proc macro_at {y} {
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::lane_master} continue
    set box [$inst getBBox]
    if {$y >= [$box yMin] && $y <= [$box yMax] && [$box xMax] > $::spine_left} { return [$inst getName] }
  }
  return ""
}

# Bands of five cuts, north to south
puts [format "%-10s %-10s %-8s %8s %8s %6s  %s" "y from" "y to" opposite nets tracks use macro]
set band 5
for {set first [expr {($cuts / $band) * $band - $band}]} {$first >= 0} {incr first -$band} {
  set most 0
  set least Inf
  for {set cut $first} {$cut < $first + $band && $cut < $cuts} {incr cut} {
    set most [expr {max($most, [lindex $crossing $cut])}]
    set least [expr {min($least, [lindex $capacity $cut])}]
  }
  set y0 [expr {$bottom + $first * $step_dbu}]
  set y1 [expr {$y0 + $band * $step_dbu}]
  set middle [expr {($y0 + $y1) / 2}]
  puts [format "%-10.1f %-10.1f %-8s %8d %8.0f %5.0f%%  %s" [expr {double($y0) / $units}] [expr {double($y1) / $units}] \
    [string map {u_lane lane} [opposite $middle]] $most $least [expr {100.0 * $most / $least}] [macro_at $middle]]
}
puts "PASS spine_traffic: [llength $crossing] cuts read"
