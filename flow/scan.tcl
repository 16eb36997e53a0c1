# Scan flop swap and chain stitching

# Scan twin of each flop master
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { flow_fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Replace every flop by its scan twin under the same name, shift enable on scan_en.
# odb cannot swap masters with more pins, so each flop is created anew.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename "${name}_unscanned"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    if {[$inst isPlaced]} {
      $twin setOrient [$inst getOrient]
      $twin setLocation {*}[$inst getLocation]
      $twin setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  set plain [llength [lmap inst [$block getInsts] {expr {[string match *_df* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
  if {$plain} { flow_fail "$plain flops have no scan twin" }
  puts "scan flops swapped: $swapped"
  return $swapped
}

# The port whose clock reaches a net, through buffers, inverters and clock gates
proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} { return [dict get $::clock_roots $net] }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
          set root [clock_root [$input getNet]]
          if {$root ne ""} break
        }
      }
    }
  }
  dict set ::clock_roots $net $root
  return $root
}

proc instance_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by nearest neighbour from a start point
proc order_by_distance {flops start} {
  set remaining {}
  foreach flop $flops {
    lappend remaining $flop [instance_location $flop]
  }
  lassign $start x y
  set order {}
  while {[dict size $remaining]} {
    set best ""
    set best_distance Inf
    dict for {flop place} $remaining {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $remaining $best] x y
    dict unset remaining $best
  }
  return $order
}

# Stitch chains by placement. Each chain is {clock_port scan_in scan_out}; the
# flops of one clock are split into bands from north to south, one a chain.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set ::clock_roots [dict create]
  set domains [dict create]
  foreach inst [$block getInsts] {
    set scan [$inst findITerm SCD]
    if {$scan eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    set root [expr {$clock eq "NULL" ? "" : [clock_root $clock]}]
    dict lappend domains $root $inst
  }
  set clocks [lsort -unique [lmap chain $chains {lindex $chain 0}]]
  foreach root [dict keys $domains] {
    if {$root ni $clocks} {
      flow_fail "[llength [dict get $domains $root]] scan flops on clock '$root' belong to no chain"
    }
  }

  set file [open $::flow_dir/reports/scan_chains.txt w]
  foreach clock $clocks {
    set own [lmap chain $chains {expr {[lindex $chain 0] eq $clock ? $chain : [continue]}}]
    set flops [lsort -command compare_north_first [dict get $domains $clock]]
    set first 0
    set index 0
    foreach chain $own {
      lassign $chain - scan_in scan_out

      # Chains of one clock differ by one flop at most: the first ones take the remainder
      set share [expr {[llength $flops] / [llength $own] + ($index < [llength $flops] % [llength $own] ? 1 : 0)}]
      set band [lrange $flops $first [expr {$first + $share - 1}]]
      incr first $share
      incr index
      set order [order_by_distance $band [port_location $scan_in]]
      set order [end_off_synchronizer $order]
      connect_chain $order $scan_in $scan_out
      puts $file "$scan_in $scan_out $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
      puts "chain $scan_in -> $scan_out on $clock: [llength $order] flops"
    }
  }
  close $file
  remove_unloaded_ties
}

proc compare_north_first {a b} {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  if {$ya != $yb} { return [expr {$ya > $yb ? -1 : 1}] }
  return [string compare [$a getName] [$b getName]]
}

# No chain may end on a synchronizer's first stage, which would then drive a port
proc end_off_synchronizer {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} { flow_fail "a chain holds only synchronizer first stages" }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

proc connect_chain {order scan_in scan_out} {
  set previous [port_net $scan_in]
  foreach flop $order {
    set scan [$flop findITerm SCD]
    $scan disconnect
    $scan connect $previous
    set previous [output_net $flop]
  }
  set bterm [[ord::get_db_block] findBTerm $scan_out]
  $bterm disconnect
  $bterm connect $previous
}

# Ties and port buffers that drove the scan outputs before stitching
proc remove_unloaded_ties {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [concat [instances_of sg13g2_tie*] [instances_of sg13g2_buf_*]] {
      set loads 0
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          lappend outputs $net
        }
      }
      if {$loads} continue
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
