# Lane supply feed points

set database $::env(FEED_DB)
set feed_file $::env(FEED_FILE)
set lane_master pcc_lane
set pin_layer TopMetal1
set strap_layer TopMetal2

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} { return [format %.3f [expr {double($value) / $::units}]] }

proc fail {message} {
  puts "FAIL lane_feed: $message"
  exit 1
}

# Shapes of a special net on one layer, as {xMin yMin xMax yMax}
proc net_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $shapes
}

# Centres of the vias of a special net from one layer up to the next
proc via_centres {net bottom top} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL" || $via eq ""} continue
      if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
      lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2.0}] [expr {([$wire yMin] + [$wire yMax]) / 2.0}]]
    }
  }
  return $centres
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} { return {} }
  return [list $x0 $y0 $x1 $y1]
}

# Master to die and back for the orientations that a stacked lane can take
proc to_die {inst x y} {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  set left [$bbox xMin]
  set bottom [$bbox yMin]
  switch [$inst getOrient] {
    R0 { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
    MX { return [list [expr {$left + $x}] [expr {$bottom + [$master getHeight] - $y}]] }
    MY { return [list [expr {$left + [$master getWidth] - $x}] [expr {$bottom + $y}]] }
    R180 { return [list [expr {$left + [$master getWidth] - $x}] [expr {$bottom + [$master getHeight] - $y}]] }
    default { fail "[$inst getName] has orientation [$inst getOrient], which this script does not turn" }
  }
}

# Die to master, from the place where the master's origin lands
proc to_master {inst x y} {
  lassign [to_die $inst 0 0] origin_x origin_y
  switch [$inst getOrient] {
    R0 { return [list [expr {$x - $origin_x}] [expr {$y - $origin_y}]] }
    MX { return [list [expr {$x - $origin_x}] [expr {$origin_y - $y}]] }
    MY { return [list [expr {$origin_x - $x}] [expr {$y - $origin_y}]] }
    R180 { return [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]] }
  }
}

proc box_to_die {inst box} {
  lassign $box x0 y0 x1 y1
  lassign [to_die $inst $x0 $y0] ax ay
  lassign [to_die $inst $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

proc supply_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend nets $net }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}

# Read the points of a feed file: net, layer, x, y in microns
proc read_feed {path} {
  set points {}
  set net ""
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} continue
    if {[regexp {^sources\.([A-Za-z0-9_!]+) = \[$} $line -> net]} continue
    if {$line eq "\]"} { set net ""; continue }
    if {$net ne "" && [regexp {^\["([A-Za-z0-9]+)", (-?[0-9.]+), (-?[0-9.]+)\],?$} $line -> layer x y]} {
      lappend points [list $net $layer $x $y]
      continue
    }
    close $channel
    fail "$path line $number is not read: $line"
  }
  close $channel
  return $points
}

# Check step: every point lies on a wire of its net on its layer
if {[$block getName] eq $lane_master} {
  puts "checking $feed_file against the wires of $database"
  set points [read_feed $feed_file]
  set counts {}
  set missed 0
  foreach point $points {
    lassign $point net_name layer x y
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} { fail "$feed_file names net $net_name, which $lane_master does not have" }
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set on 0
    foreach shape [net_shapes $net $layer] {
      lassign $shape x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set on 1; break }
    }
    if {!$on} {
      puts "  $net_name ($x, $y) on $layer lies on no wire of $net_name"
      incr missed
    }
    dict incr counts $net_name
  }
  foreach net [supply_nets] {
    if {![dict exists $counts [$net getName]]} { fail "$feed_file has no point on [$net getName]" }
    puts "  [$net getName]: [dict get $counts [$net getName]] points"
  }
  if {$missed} { fail "$missed of [llength $points] points in $feed_file lie off their net's wires" }
  puts "PASS lane_feed: [llength $points] points in $feed_file lie on their net's wires"
  exit 0
}

# Points step: the top's straps over each lane's supply pins
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} { lappend lanes $inst }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
if {![llength $lanes]} { fail "$database has no instance of $lane_master" }
puts "feed points of [llength $lanes] $lane_master instances in $database"

set feeds {}
foreach inst $lanes {
  set name [$inst getName]
  foreach terminal [[$inst getMaster] getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} continue
    set net_name [$terminal getName]
    set net [[$inst findITerm $net_name] getNet]
    if {$net eq "NULL" || $net eq ""} { fail "pin $net_name of $name is on no net" }
    set straps [net_shapes $net $strap_layer]
    set vias [via_centres $net $pin_layer $strap_layer]
    set points {}
    set unjoined 0
    foreach mpin [$terminal getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $pin_layer} continue
        set pin [box_to_die $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        foreach strap $straps {
          set common [overlap $pin $strap]
          if {![llength $common]} continue
          lassign $common x0 y0 x1 y1

          # Count an overlap only where the top has placed a via
          set joined 0
          foreach centre $vias {
            lassign $centre vx vy
            if {$vx >= $x0 && $vx <= $x1 && $vy >= $y0 && $vy <= $y1} { set joined 1; break }
          }
          if {!$joined} { incr unjoined; continue }
          lappend points [to_master $inst [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
      }
    }
    if {![llength $points]} { fail "no $strap_layer strap of [$net getName] lands on pin $net_name of $name" }
    set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
    dict set feeds $name $net_name $points
    set note [expr {$unjoined ? ", $unjoined overlaps without a via left out" : ""}]
    puts "  $name $net_name: [llength $points] points$note"
  }
}

# Farthest place on a pin, in microns along it, from its nearest feed point
proc farthest_from_feed {master net_name points} {
  set farthest 0
  set terminal [$master findMTerm $net_name]
  foreach mpin [$terminal getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $::pin_layer} continue
      set ys {}
      foreach point $points {
        lassign $point x y
        if {$x >= [$shape xMin] && $x <= [$shape xMax]} { lappend ys $y }
      }
      if {![llength $ys]} {
        set farthest [expr {max($farthest, [$shape yMax] - [$shape yMin])}]
        continue
      }
      set ys [lsort -real $ys]
      set farthest [expr {max($farthest, [lindex $ys 0] - [$shape yMin], [$shape yMax] - [lindex $ys end])}]
      foreach lower [lrange $ys 0 end-1] upper [lrange $ys 1 end] {
        set farthest [expr {max($farthest, ($upper - $lower) / 2.0)}]
      }
    }
  }
  return $farthest
}

# Take the lane with the fewest points, and of those the one whose pins reach
# farthest from a feed point, since every lane must hold its share with the
# feed that it gets
set chosen ""
foreach inst $lanes {
  set name [$inst getName]
  set count 0
  set farthest 0
  foreach net_name [dict keys [dict get $feeds $name]] {
    set points [dict get $feeds $name $net_name]
    incr count [llength $points]
    set farthest [expr {max($farthest, [farthest_from_feed [$inst getMaster] $net_name $points])}]
  }
  set same {}
  foreach other $lanes {
    if {$other ne $inst && [dict get $feeds [$other getName]] eq [dict get $feeds $name]} { lappend same [$other getName] }
  }
  set note [expr {[llength $same] ? ", the same as [join $same {, }]" : ""}]
  puts "  $name: $count points, farthest [microns $farthest] um along a pin from a feed point$note"
  if {$chosen eq "" || $count < $chosen_count || ($count == $chosen_count && $farthest > $chosen_farthest)} {
    set chosen $name
    set chosen_count $count
    set chosen_farthest $farthest
  }
}
puts "taking the points of $chosen"

# Write the include file of the lane's sign-off
set channel [open $feed_file w]
puts $channel "# Generated by scripts/lane_feed.tcl from $database"
puts $channel "# Feed points of $chosen: the centre of each overlap of the top's $strap_layer"
puts $channel "# straps with the lane's $pin_layer supply pins, in the lane's own coordinates"
puts $channel {[power]}
foreach net_name [dict keys [dict get $feeds $chosen]] {
  puts $channel "sources.$net_name = \["
  foreach point [dict get $feeds $chosen $net_name] {
    lassign $point x y
    puts $channel "  \[\"$pin_layer\", [microns $x], [microns $y]\],"
  }
  puts $channel "\]"
}
close $channel
puts "PASS lane_feed: wrote $chosen_count points of $chosen to $feed_file"
