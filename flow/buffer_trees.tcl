# Buffer trees on reset, scan enable and test mode nets

# Global placement strings buffers in series on nets of thousands of loads,
# one chain of rebuffer cells each driving a few flops and the next. These
# procs take such a net back to its root driver and build a balanced tree on
# it, at most tree_fanout loads a buffer, by halving the loads by place, with
# larger buffers on the longer upper levels. A branch longer than
# tree_repeater_span um gets repeaters along its route. Every buffer, repeater
# and net of the tree is then kept from later repair, which would size them
# down and string them into chains again where the reset paths have slack.

set tree_fanout 8
set tree_repeater_span 350.0
set tree_repeater sg13g2_buf_8
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_inverter sg13g2_inv_8

proc is_plain_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]) && ![$inst isDoNotTouch]}]
}

# Loads of a net through buffers and inverters, each with its parity of
# inversions, and the repeaters passed
proc buffer_cone {net} {
  set loads {}
  set buffers {}
  set ports {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending current parity]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend buffers $inst
        set output [expr {[is_plain_buffer $inst] ? "X" : "Y"}]
        set out [[$inst findITerm $output] getNet]
        if {$out ne "NULL"} { lappend pending $out [expr {$parity ^ ![is_plain_buffer $inst]}] }
      } else {
        lappend loads [list $iterm $parity]
      }
    }
    if {$current ne $net} {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [list $bterm $parity] }
      }
    }
  }
  return [list $loads $buffers $ports]
}

# Driver net of a pin, above any buffers and inverters
proc root_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_repeater $driver]} { return $net }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} { return $net }
    set net $input
  }
}

# Whether a tie cell drives the net
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Nets whose cones reach more asynchronous set or reset pins than one buffer may drive
proc reset_roots {} {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set root [root_net [$iterm getNet]]
      if {![tied $root]} { dict incr roots $root }
    }
  }
  return [dict keys [dict filter $roots script {net count} {expr {$count > $::tree_fanout}}]]
}

proc pin_point {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Width plus height, in microns, of the box around a list of {pin x y}
proc point_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}

# Halve a list of {iterm x y} along its longer side until each part is small enough
proc split_by_place {points} {
  if {[llength $points] <= $::tree_fanout} { return [list $points] }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1]] [split_by_place [lrange $sorted $half end]]]
}

# Repeaters from a net's driver to each load farther than tree_repeater_span,
# placed along the route, x first. Returns the cells and nets added.
proc add_repeaters {net tag} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set span [expr {round($::tree_repeater_span * $units)}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return {} }
  lassign [pin_point $driver] from_x from_y
  set added {}
  set index 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [pin_point $load] to_x to_y
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {($length - 1) / $span}]
    if {$count < 1} continue
    set source $net
    for {set step 1} {$step <= $count} {incr step} {
      # Point at step spans along the route, first along x, then along y
      set along [expr {$step * $length / ($count + 1)}]
      if {$along <= abs($dx)} {
        set x [expr {$from_x + ($dx < 0 ? -$along : $along)}]
        set y $from_y
      } else {
        set x $to_x
        set rest [expr {$along - abs($dx)}]
        set y [expr {$from_y + ($dy < 0 ? -$rest : $rest)}]
      }
      set name "${tag}_${index}_$step"
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_repeater] $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      [$repeater findITerm A] connect $source
      [$repeater findITerm X] connect $branch
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      lappend added $repeater $branch
      set source $branch
    }
    $load disconnect
    $load connect $source
    incr index
  }
  return $added
}

# Rebuild the tree of one net from its loads upwards. Loads behind an odd
# number of inverters get a tree of their own behind one inverter at the root.
proc build_buffer_tree {net tag} {
  set block [ord::get_db_block]
  lassign [buffer_cone $net] loads buffers ports
  set removed [llength $buffers]
  set stale {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend stale [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
  }
  set sides [dict create 0 {} 1 {}]
  foreach entry [concat $loads $ports] {
    lassign $entry pin parity
    $pin disconnect
    dict lappend sides $parity $pin
  }
  foreach old $stale {
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }

  set added 0
  set depth 0
  set kept {}
  set tree_nets {}
  dict for {parity pins} $sides {
    if {![llength $pins]} continue
    set source $net
    if {$parity} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_inverter] "${tag}_invert"]
      set source [odb::dbNet_create $block "${tag}_invert_net"]
      lappend tree_nets $source
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $source
      lassign [pin_point [lindex $pins 0]] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      lappend kept $inverter
      incr added
    }
    set points {}
    foreach pin $pins {
      $pin connect $source
      lappend points [list $pin {*}[pin_point $pin]]
    }
    set level 0
    while {[llength $points] > $::tree_fanout} {
      set master [[ord::get_db] findMaster [lindex $::tree_buffers [expr {min($level, [llength $::tree_buffers] - 1)}]]]
      set next {}
      set index 0
      foreach group [split_by_place $points] {
        set name "${tag}_${parity}_level${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        set sum_x 0
        set sum_y 0
        foreach point $group {
          lassign $point pin x y
          $pin disconnect
          $pin connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $branch
        lappend kept $buffer
        lappend kept $branch
        lappend tree_nets $branch
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr added
      }
      set points $next
      incr level
    }
    # One buffer at the middle of the top level, so that the root net is one
    # wire from the root driver
    if {[llength $points] > 1} {
      set name "${tag}_${parity}_level${level}"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::tree_buffers end]] $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      set sum_x 0
      set sum_y 0
      foreach point $points {
        lassign $point pin x y
        $pin disconnect
        $pin connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $branch
      lappend kept $buffer
      lappend kept $branch
      lappend tree_nets $branch
      incr added
      incr level
    }
    set depth [expr {max($depth, $level)}]
  }
  # Repeaters on long branches, the root net among them
  set repeated 0
  set net_index 0
  foreach tree_net [concat [list $net] $tree_nets] {
    foreach {repeater branch} [add_repeaters $tree_net "${tag}_repeat$net_index"] {
      lappend kept $repeater $branch
      incr repeated
    }
    incr net_index
  }
  # The root net is kept too where a cell drives it; a port's net is left to
  # the port buffer
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend kept $net }
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "buffer tree on [$net getName]: [llength $loads] loads, $removed repeaters removed, $added added, $repeated on long branches, $depth levels"
  return $depth
}

# Every reset root and the scan and test mode ports
proc build_buffer_trees {} {
  set block [ord::get_db_block]
  set nets [reset_roots]
  foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    set enable [$bterm getNet]
    if {$enable ne "NULL" && $enable ni $nets} { lappend nets $enable }
  }
  set index 0
  foreach net $nets {
    build_buffer_tree $net "fanout_tree$index"
    incr index
  }
  global_connect
  return [llength $nets]
}

# The buffer that buffer_ports put at each port is kept, so that no port
# meets logic directly once repair has taken buffers out
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_plain_buffer $inst]} continue
      set pin [[$iterm getMTerm] getName]
      if {([$bterm getIoType] eq "INPUT" && $pin eq "A") || ([$bterm getIoType] eq "OUTPUT" && $pin eq "X")} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers kept: $kept"
}
