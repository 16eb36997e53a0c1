# Functional ECO round on a routed database

# Nets of the resynthesized netlist as they stand in the database
set ::eco_nets [dict create]
set ::eco_touched [dict create]
set ::eco_added {}

proc eco_fail {message} {
  flow_fail "ECO: $message"
}

# Connect a pin; a net that the flow holds as dont_touch, such as a buffered
# reset tree, takes the pin and keeps its hold
proc eco_connect {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm connect $net
  if {$held} { $net setDoNotTouch 1 }
}

proc eco_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm disconnect
  if {$held} { $net setDoNotTouch 1 }
}

proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::eco_touched [$net getName] $net }
}

# A net of the database for a net of the netlist, new unless a boundary or an
# earlier cell gave one
proc eco_net {name} {
  if {[dict exists $::eco_nets $name]} { return [dict get $::eco_nets $name] }
  set block [ord::get_db_block]
  set db_name "eco_[string map [list "\\" "" "\[" "_" "\]" "_"] $name]"
  if {[$block findNet $db_name] ne "NULL"} { eco_fail "net $db_name exists already" }
  set net [odb::dbNet_create $block $db_name]
  dict set ::eco_nets $name $net
  return $net
}

# The net that a boundary of the cones stands for: the output of the same
# register or macro, or the net behind a port's buffer
proc eco_boundary_net {name entry} {
  set block [ord::get_db_block]
  lassign $entry kind object pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $object]
    if {$bterm eq "NULL"} { eco_fail "no port $object for net $name" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[lindex $loads 0] getInst] findITerm X]
      set net [$net getNet]
    }
    return $net
  }
  set inst [$block findInst $object]
  if {$inst eq "NULL"} { eco_fail "no instance $object for net $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_fail "no pin $pin on $object for net $name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { eco_fail "$object/$pin drives no net" }
  return $net
}

# The leaf net with room below a fanout limit whose driver is nearest to a
# point: one on a pin of the registers that a pattern names, or one that a
# cell whose name matches drivers drives
proc eco_leaf_net {x0 y0 pattern pin drivers limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    if {$drivers eq "" && [string match $pattern $name]} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend candidates [$iterm getNet] }
    } elseif {$drivers ne "" && [string match $drivers $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend candidates [$iterm getNet] }
      }
    }
  }
  set best ""
  set nearest Inf
  foreach net [lsort -unique $candidates] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads >= $limit || $driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  if {$best eq ""} { eco_fail "no $pin leaf net has room below a fanout of $limit" }
  puts [format "%s on %s, whose driver is %.1f um away" $pin [$best getName] \
    [expr {$nearest / double([$block getDbUnitsPerMicron])}]]
  return $best
}

# Hang each added register on the clock, reset and shift enable leaf nets
# nearest to its place, once that is known
proc eco_clock_reset {neighbours clock_drivers fanout} {
  foreach inst $::eco_added {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    puts "register [string map [list "\\" ""] [$inst getName]]"
    foreach pin {CLK RESET_B SCE} drivers [list $clock_drivers "" ""] {
      set net [eco_leaf_net $x $y $neighbours $pin $drivers $fanout]
      eco_connect [$inst findITerm $pin] $net
      eco_touch $net
    }
  }
}

# Add the registers that the patch adds, and map each boundary of the cones
proc eco_registers {registers boundary} {
  set block [ord::get_db_block]
  foreach {name master pins} [concat {*}$registers] {
    if {[$block findInst $name] ne "NULL"} continue
    # The scan twin, so that the register joins a chain
    set master [regsub {^sg13g2_df} $master sg13g2_sdf]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { eco_fail "no master $master" }
    set inst [odb::dbInst_create $block $lib_master $name]
    lappend ::eco_added $inst
    foreach {pin net_name} $pins {
      if {$pin eq "Q"} {
        eco_connect [$inst findITerm Q] [eco_net $net_name]
      }
    }
    puts "added register [string map [list "\\" ""] $name] ($master)"
  }
  dict for {name entry} $boundary {
    dict set ::eco_nets $name [eco_boundary_net $name $entry]
  }
}

# Copy the cones' cells and hang the registers' data pins on them
proc eco_cones {cells registers} {
  set block [ord::get_db_block]
  dict for {name entry} $cells {
    lassign $entry master pins
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { eco_fail "no master $master" }
    set inst_name "eco_[string map [list "\\" "" "\[" "_" "\]" "_"] $name]"
    if {[$block findInst $inst_name] ne "NULL"} { eco_fail "instance $inst_name exists already" }
    set inst [odb::dbInst_create $block $lib_master $inst_name]
    lappend ::eco_added $inst
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { eco_fail "no pin $pin on $master" }
      set net [eco_net $net_name]
      eco_connect $iterm $net
      eco_touch $net
    }
  }
  foreach {name master pins} [concat {*}$registers] {
    set inst [$block findInst $name]
    foreach {pin net_name} $pins {
      if {$pin in {CLK RESET_B Q}} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { eco_fail "no pin $pin on $name" }
      eco_touch [$iterm getNet]
      eco_disconnect $iterm
      set net [eco_net $net_name]
      eco_connect $iterm $net
      eco_touch $net
    }
  }
  puts "copied [dict size $cells] cells of the cones, [llength $::eco_added] instances added"
}

# Centre of the placed pins on a cell's nets, other new cells aside
proc eco_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
      lassign [dict get $placed $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Place the new cells near their fan-in with every start cell locked where it
# is, then repair the new nets with buffers and sizes of new cells alone. The
# fill leaves the rows for that and is placed again after routing.
proc eco_place_repair {design_margin setup_margin hold_margin neighbours clock_drivers fanout} {
  set block [ord::get_db_block]
  remove_fillers
  set placed [dict create]
  set status [dict create]
  set start [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $::eco_added} continue
    dict set start $inst 1
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # Registers stand among the registers of their unit, and the logic at the
  # centre of what it connects, cells whose neighbours are all new after the
  # others
  set xs {}
  set ys {}
  foreach inst [dict keys $placed] {
    if {[string match $neighbours [string map [list "\\" ""] [$inst getName]]]} {
      lassign [dict get $placed $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { eco_fail "no placed register matches $neighbours" }
  set unit [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set left {}
  foreach inst $::eco_added {
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set placed $inst $unit
    } else {
      lappend left $inst
    }
  }
  for {set round 0} {[llength $left] && $round < 20} {incr round} {
    set next {}
    foreach inst $left {
      set centre [eco_centre $inst $placed]
      if {![llength $centre]} { lappend next $inst; continue }
      dict set placed $inst $centre
    }
    set left $next
  }
  if {[llength $left]} { eco_fail "[llength $left] new cells have no placed neighbour" }
  foreach inst $::eco_added {
    lassign [dict get $placed $inst] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  eco_clock_reset $neighbours $clock_drivers $fanout

  # Each register then stands beside the buffer of its clock leaf, so that
  # its clock wire stays short and the repair buffers its data wires instead
  foreach inst $::eco_added {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        $inst setLocation $x $y
      }
    }
  }

  eco_scan_stitch $neighbours $::eco_chains_in $::eco_chains_out

  # Lock the start cells and hold them from repair. The leaf nets of the
  # flow's reset and shift enable trees that took a new register may be
  # buffered towards it, so they leave dont_touch meanwhile.
  set freed {}
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 0
      lappend freed $net
    }
  }
  set held {}
  dict for {inst state} $status {
    if {$state ni {LOCKED FIRM COVER}} { $inst setPlacementStatus LOCKED }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min

  # Release the start cells as they were, and list every added cell
  foreach inst $held { $inst setDoNotTouch 0 }
  foreach net $freed {
    if {![catch {$net getName}]} { $net setDoNotTouch 1 }
  }
  dict for {inst state} $status {
    $inst setPlacementStatus $state
  }
  set ::eco_added {}
  foreach inst [$block getInsts] {
    if {![dict exists $start $inst]} {
      lappend ::eco_added $inst
      foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
    }
  }
  check_placement -verbose
  puts "placed and repaired: [llength $::eco_added] cells added"
}

# The net that a register's output drives, and the register on it whose shift
# input it feeds, if any
proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc eco_next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  return ""
}

# What a chain reaches from a net, through buffers and hold delays: the next
# register on its shift input, a scan output port, or nothing
proc eco_scan_successor {net depth} {
  if {$net eq "NULL" || $depth > 6} { return "" }
  foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
  set next [eco_next_in_chain $net]
  if {$next ne ""} { return [list inst $next] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
    set found [eco_scan_successor [eco_output_net $inst] [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# Scan output port that a chain reaches from a register
proc eco_chain_end {inst} {
  for {set step 0} {$step < 10000} {incr step} {
    set found [eco_scan_successor [eco_output_net $inst] 0]
    if {$found eq ""} { return "" }
    lassign $found kind object
    if {$kind eq "port"} { return $object }
    set inst $object
  }
  return ""
}

# Put the added scan registers into the chain of the nearest register of
# their unit, between it and the next, and write the chain report with that
# chain longer by as many
proc eco_scan_stitch {neighbours report_in report_out} {
  set block [ord::get_db_block]
  set added [lmap inst $::eco_added {
    expr {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL" ? $inst : [continue]}
  }]
  if {![llength $added]} return
  lassign [[lindex $added 0] getLocation] x0 y0
  set best ""
  set nearest Inf
  foreach inst [$block getInsts] {
    if {$inst in $::eco_added || [$inst findITerm SCD] eq "NULL"} continue
    if {![string match $neighbours [string map [list "\\" ""] [$inst getName]]]} continue
    set net [eco_output_net $inst]
    if {$net eq "NULL" || [eco_next_in_chain $net] eq ""} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $inst
    }
  }
  if {$best eq ""} { eco_fail "no register of $neighbours has a successor in a chain" }
  set previous [eco_output_net $best]
  set successor [eco_next_in_chain $previous]
  set port [eco_chain_end $best]
  if {$port eq ""} { eco_fail "the chain through [$best getName] reaches no scan output" }

  # Splice the new registers in between the two
  eco_disconnect [$successor findITerm SCD]
  foreach inst $added {
    eco_connect [$inst findITerm SCD] $previous
    eco_touch $previous
    set previous [eco_output_net $inst]
  }
  eco_connect [$successor findITerm SCD] $previous
  eco_touch $previous
  puts "stitched [llength $added] registers between [string map [list "\\" ""] [$best getName]] and [string map [list "\\" ""] [$successor getName]], on the chain to $port"

  # Chain report of the ECO
  set file [open $report_in]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set found 0
  set out [open $report_out w]
  foreach line $lines {
    set fields [split $line " "]
    if {[lindex $fields 1] eq $port} {
      set fields [lreplace $fields 3 3 [expr {[lindex $fields 3] + [llength $added]}]]
      incr found
    }
    puts $out [join $fields " "]
  }
  close $out
  if {$found != 1} { eco_fail "the chain report $report_in has $found lines for $port" }
}
