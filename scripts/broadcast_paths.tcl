# Loop broadcast paths into each lane

set name broadcast_paths
set corner slow
set lanes {0 1 2 3}
set loop_registers {u_fusion.u_loop.loop_*}

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

proc input_file {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  return $path
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk from a lane pin back through single-input cells to the loop register
# that drives it. Gives the nets on the way and the distance from pin to pin
# over every hop, or fails where the walk meets other logic.
proc broadcast_chain {iterm} {
  set nets {}
  set reach 0
  set load $iterm
  while {1} {
    set net [$load getNet]
    if {$net eq "NULL"} { fail "[$load getName] is not connected" }
    lappend nets $net
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { fail "net [$net getName] into [$iterm getName] has no driver" }
    lassign [pin_centre $driver] driver_x driver_y
    lassign [pin_centre $load] load_x load_y
    set reach [expr {$reach + abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    set cell [$driver getInst]
    if {[string match $::loop_registers [$cell getName]]} {
      return [list $nets [microns $reach]]
    }
    set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1 || [llength $nets] > 40} {
      fail "[$iterm getName] is driven by [$cell getName] ([[$cell getMaster] getName]), not by a loop register"
    }
    set load [lindex $inputs 0]
  }
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { fail "net [$net getName] has no routed wire" }
  return [microns [$wire getLength]]
}

# Area-weighted centre of the cells under an instance prefix
proc placed_centre {prefix} {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    set size [expr {double([$box dx]) * [$box dy]}]
    set area [expr {$area + $size}]
    set sum_x [expr {$sum_x + $size * ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + $size * ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} { fail "no placed cell under $prefix" }
  return [list $count [microns [expr {$sum_x / $area}]] [microns [expr {$sum_y / $area}]]]
}

# Lane whose outline spans a height, or the gap it falls in
proc lane_beside {y} {
  foreach lane $::lanes {
    set box [[[ord::get_db_block] findInst u_lane$lane] getBBox]
    if {$y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} { return u_lane$lane }
  }
  return "a channel"
}

proc body {} {
  global corner lanes loop_registers

  # Check that every input is there before anything is read
  set database [input_file $::env(CHECK_DATABASE)]
  set lane_view [input_file $::env(FLOW_LANE_VIEWS)/pcc_lane_$corner.lib]
  set sdc [input_file $::env(CHECK_SDC)]
  set spef [input_file $::env(CHECK_SPEF)]
  set libraries [lmap lib $::env(FLOW_LIB_$corner) {input_file $lib}]
  set case ""
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    set case [input_file $::env(CHECK_CASE)]
  }

  # Read the routed top, its views and sign-off's parasitics. A DEF, such as
  # sign-off's copy of the layout, takes the kit's and the lane's LEF first.
  puts "reading $database"
  if {[file extension $database] eq ".def"} {
    foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_SRAM_LEF) $::env(FLOW_LANE_VIEWS)/pcc_lane.lef] {
      read_lef [input_file $lef]
    }
    read_def $database
  } else {
    read_db $database
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_liberty $lane_view
  set ::clock_tree_built 1
  puts "reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "reading $spef"
  read_spef $spef
  if {$case ne ""} {
    puts "applying case $case"
    source $case
  }

  # Find the nets whose drivers the extraction left out
  set block [ord::get_db_block]
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found\s+\d+\s+(partially )?unannotated drivers} $line]} continue
    if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
      set term [$block findITerm $driver]
      if {$term eq "NULL"} { set term [$block findBTerm $driver] }
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        dict set unannotated [[$term getNet] getName] $driver
      }
    } elseif {[string trim $line] ne ""} {
      fail "cannot read the annotation report line '$line'"
    }
  }

  # Report where the loop and the register file with its bridge were placed
  set die [$block getDieArea]
  puts [format "die %.2f x %.2f um, mid-height %.2f um" [microns [$die dx]] [microns [$die dy]] [microns [expr {[$die dy] / 2}]]]
  foreach {label prefix} {loop u_fusion.u_loop. "register file and bridge" u_apb_regs.} {
    lassign [placed_centre $prefix] count x y
    puts [format "%s centre (%.1f, %.1f) um over %d cells of %s*, beside %s" $label $x $y $count $prefix [lane_beside $y]]
  }

  set registers [get_cells -quiet $loop_registers]
  if {![llength $registers]} { fail "no loop register matches $loop_registers" }
  puts "[llength $registers] loop registers"

  # Time and measure the broadcast into each lane. A net shared by several
  # lanes counts in each.
  set rows {}
  set header [format "%-8s %5s %9s %-28s %9s %9s %14s %10s %8s" \
    lane pins setup_ns endpoint repeaters reach_um longest_net_um total_um slew_ns]
  lappend rows $header
  puts $header
  foreach lane $lanes {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} { fail "no instance u_lane$lane" }
    set pins [lmap iterm [$inst getITerms] {
      expr {[string match loop_* [[$iterm getMTerm] getName]] ? $iterm : [continue]}
    }]
    if {![llength $pins]} { fail "u_lane$lane has no loop_* pin" }

    set repeaters 0
    set reach 0.0
    set wires {}
    set slew 0.0
    foreach iterm $pins {
      lassign [broadcast_chain $iterm] nets distance
      set repeaters [expr {max($repeaters, [llength $nets] - 1)}]
      set reach [expr {max($reach, $distance)}]
      foreach net $nets {
        if {[dict exists $unannotated [$net getName]]} {
          fail "broadcast net [$net getName] has no parasitics"
        }
        dict set wires [$net getName] [wire_length $net]
      }
      set pin [get_pins u_lane$lane/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set longest [tcl::mathfunc::max {*}[dict values $wires]]
    set total [tcl::mathop::+ 0.0 {*}[dict values $wires]]

    set paths [find_timing_paths -from $registers -to [get_pins u_lane$lane/loop_*] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} { fail "cannot read the slack of a path into u_lane$lane" }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} { fail "no broadcast path into u_lane$lane" }

    set row [format "%-8s %5d %+9.3f %-28s %9d %9.1f %14.1f %10.1f %8.3f" \
      u_lane$lane [llength $pins] $worst $endpoint $repeaters $reach $longest $total $slew]
    lappend rows $row
    puts $row
  }

  # Write the table beside the log
  set file [open $::env(CHECK_REPORT) w]
  puts $file "# Loop broadcast into each lane, $corner corner, from $database and $spef"
  puts $file [join $rows \n]
  close $file
  puts "PASS $::name [llength $lanes] lanes, table in $::env(CHECK_REPORT)"
}

if {[catch body message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0
