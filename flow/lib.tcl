# Layout flow library

set flow_level $::env(FLOW_LEVEL)
set flow_dir $::env(FLOW_DIR)
set flow_root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $flow_dir/reports

set_thread_count $::env(FLOW_THREADS)

# Kit and block views
proc read_views {corner} {
  foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_SRAM_LEF)] {
    read_lef $lef
  }
  if {$::flow_level eq "tridymite_pcc"} {
    read_lef $::env(FLOW_LANE_VIEWS)/pcc_lane.lef
  }
  read_libraries $corner
}

proc read_libraries {corner {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach lib $::env(FLOW_LIB_$corner) {
    read_liberty {*}$options $lib
  }
  if {$::flow_level eq "tridymite_pcc"} {
    read_liberty {*}$options $::env(FLOW_LANE_VIEWS)/pcc_lane_$corner.lib
  }
  set_dont_use $::env(FLOW_DONT_USE)
}

# Functional constraints with scan_en left free, and the kit's wire values
proc read_constraints {} {
  set ::flow_scan_free 1
  read_sdc $::flow_root/constraints/${::flow_level}_func.sdc
  source $::env(FLOW_RC)
}

# Hold repair after the tree. A level that sets hold_estimates_from_rules has
# hold judged on wires estimated from the extraction rules, through the hook
# of the layout tool in tools/, and setup stays with the kit's wire values.
proc repair_hold {estimate} {
  if {[info exists ::hold_estimates_from_rules] && $::hold_estimates_from_rules} {
    source $::flow_root/tools/wire_estimates.tcl
    estimate_parasitics $estimate
  }
  repair_timing -hold -hold_margin $::hold_margin
}

# Stages pass on as a database, with a DEF for the open tools. Repair after
# the tree sees the slow and the fast corner together.
proc load_stage {name {corners slow}} {
  read_db $::flow_dir/$name.odb
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_libraries $corner $corner
    }
  } else {
    read_libraries $corners
  }
  read_constraints
}

proc save_stage {name {netlist 0}} {
  # From detailed placement on, the spares must be as they were put
  if {[scan $name %d] >= 4 && [llength [info procs check_spares]]} {
    check_spares
  }
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
  if {$netlist} {
    write_verilog $::flow_dir/$name.v
  }
}

# Stop the flow on a failed check, after printing it
proc flow_fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Placement site size in microns
proc site_size {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set row [lindex [[ord::get_db_block] getRows] 0]
  if {$row ne ""} {
    set site [$row getSite]
  } else {
    foreach lib [[ord::get_db] getLibs] {
      set site [$lib findSite CoreSite]
      if {$site ne "NULL"} break
    }
  }
  return [list [expr {double([$site getWidth]) / $units}] [expr {double([$site getHeight]) / $units}]]
}

# Round a coordinate down onto a grid that starts at origin
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Side of a placed macro that its signal pins lie along, found from the pin shapes
proc signal_pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {!$count} { return none }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side ""
  set least Inf
  foreach {name gap} $gaps {
    if {$gap < $least} {
      set least $gap
      set side $name
    }
  }
  return $side
}

# Rows that reach under a macro
proc rows_under {inst} {
  set box [$inst getBBox]
  set count 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {min([$row_box xMax], [$box xMax]) > max([$row_box xMin], [$box xMin])
        && min([$row_box yMax], [$box yMax]) > max([$row_box yMin], [$box yMin])} {
      incr count
    }
  }
  return $count
}

# Supply vias below a layer inside a macro's outline
proc grid_vias_under {inst lowest_layer} {
  set box [$inst getBBox]
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $lowest_layer] getRoutingLevel]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        if {min([$shape xMax], [$box xMax]) <= max([$shape xMin], [$box xMin])
            || min([$shape yMax], [$box yMax]) <= max([$shape yMin], [$box yMin])} continue
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set bottom [$via getBottomLayer]
        if {[$bottom getRoutingLevel] < $limit} { incr count }
      }
    }
  }
  return $count
}

# An endpoint that only a set_max_delay reaches, which check_setup counts as open
proc bounded_by_path_delay {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} { return 0 }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {![llength $ends]} { return 0 }
  return [expr {abs([get_property [lindex $ends 0] slack]) < 1e6}]
}

# A spare is free while every input is on its own cluster's tie nets
proc free_spare {name} {
  if {![regexp {^spare_(r\d+c\d+)_} $name -> tag]} { return 0 }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return 0 }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "spare_${tag}_tie_*" [$net getName]]} { return 0 }
  }
  return 1
}

# An input port whose net reaches no pin, which has no path to time
proc unloaded_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1)}]
}

# Each endpoint, input and output has a constraint, but the inputs named.
# The tied inputs of a free spare have no clock and pass, and are counted.
# Once the tree is built, the timer also lists an input port that drives
# nothing as an unconstrained endpoint; such ports pass and are counted.
proc check_constrained {report untimed} {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops > $report
  set file [open $report]
  set open {}
  set heading ""
  set spares [dict create]
  set spare_pins 0
  set unloaded 0
  while {[gets $file line] >= 0} {
    if {[string match "Warning:*" $line]} {
      set heading $line
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
      if {[string match "*missing set_input_delay*" $heading] && $name in $untimed} continue
      set owner [regsub {/[^/]*$} $name {}]
      if {$owner ne $name && [string match spare_* $owner]} {
        if {![dict exists $spares $owner]} { dict set spares $owner [free_spare $owner] }
        if {[dict get $spares $owner]} {
          incr spare_pins
          continue
        }
      }
      if {[string match "*unconstrained endpoints*" $heading]} {
        if {[bounded_by_path_delay $name]} continue
        if {[unloaded_input $name]} {
          incr unloaded
          continue
        }
      }
      lappend open "$heading $name"
    }
  }
  close $file
  if {[llength $open]} {
    puts [join [lrange $open 0 20] \n]
    flow_fail "[llength $open] pins or ports are left unconstrained, see $report"
  }
  set passed {}
  if {$spare_pins} {
    set free [llength [lmap {name ok} $spares {expr {$ok ? $name : [continue]}}]]
    lappend passed "$spare_pins tied pins of $free free spares"
  }
  if {$unloaded} { lappend passed "$unloaded input ports that drive nothing" }
  puts "every endpoint and port constrained[expr {[llength $passed] ? ", except [join $passed { and }]" : ""}]"
}

# Every macro sits inside the core, on the grid, and overlaps nothing
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { flow_fail "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { flow_fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {min([$box xMax], [$next xMax]) > max([$box xMin], [$next xMin])
          && min([$box yMax], [$next yMax]) > max([$box yMin], [$next yMin])} {
        flow_fail "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "macros legal: [llength $macros]"
}

# Every supply pin is on a supply net, and each supply net is in one piece
proc check_supplies {{stage ""}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { flow_fail "$open supply pins are unconnected" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$stage} message]} {
      flow_fail "supply net $net is not in one piece: $message"
    }
  }
  puts "supplies connected"
}

# A diode beside each input pin of the hardened blocks and beside each gate
# that they drive. Their abstracts carry no antenna values, so the router
# cannot see the gate area on the far side of the block's edge.
proc protect_block_pins {diode} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set step [$master getWidth]
  set added 0
  foreach lane [instances_of $::lane_master] {
    set box [$lane getBBox]
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set places {}
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set x [expr {[$pin xMin] <= [$box xMin] ? [$box xMin] - 2 * $step : [$box xMax] + $step}]
        lappend places [list $x $y]
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [[$load getInst] getLocation]
          }
        }
      }
      # A kept tree net takes its diode too
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      foreach place $places {
        set inst [odb::dbInst_create $block $master "antenna_guard_$added"]
        [$inst findITerm A] connect $net
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        incr added
      }
      $net setDoNotTouch $kept
    }
  }
  puts "antenna diodes at block pins: $added"
}

# One diode beside each signal input of every SRAM, just outside the macro.
# By default it goes below or above the macro, which is beside the pin only
# for pins on a horizontal edge. With pin_side set, it goes out from the edge
# that holds the signal pins, level with the pin.
proc protect_sram_pins {diode {pin_side 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set added 0
  foreach sram [instances_of RM_IHPSG13_*] {
    set box [$sram getBBox]
    set side [expr {$pin_side ? [signal_pin_side $sram] : "south"}]
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set y [expr {[$pin yMin] < $middle ? [$box yMin] - $row_height : [$box yMax]}]
      if {$side eq "west"} {
        set x [expr {[$box xMin] - [$master getWidth]}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      } elseif {$side eq "east"} {
        set x [$box xMax]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      }
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      set inst [odb::dbInst_create $block $master "sram_antenna_guard_$added"]
      [$inst findITerm A] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $net setDoNotTouch $kept
      incr added
    }
  }
  puts "antenna diodes at SRAM inputs: $added"
}

# Die, core and utilization of cells and macros
proc report_utilization {report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set die [$block getDieArea]
  set file [open $report w]
  puts $file [format "die_um %.2f x %.2f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
  puts $file [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]
  puts $file [format "core_area_um2 %.0f" $core_area]
  puts $file [format "cells %d" $cells]
  puts $file [format "cell_area_um2 %.0f" $cell_area]
  puts $file [format "macro_area_um2 %.0f" $macro_area]
  puts $file [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $file
  puts [read [set file [open $report]]][close $file]
}
