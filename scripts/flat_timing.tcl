# Flat timing of the top with its four lanes

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set name flat_timing_${mode}_$corner
set lanes {0 1 2 3}

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

# Worst slack over every path group, or fail when nothing is timed
proc worst_slack {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} { fail "no $delay paths timed" }
  return $worst
}

# The one file that a name or pattern gives
proc one_file {pattern} {
  set found [glob -nocomplain -- $pattern]
  if {[llength $found] == 0} { fail "missing $pattern" }
  if {[llength $found] > 1} { fail "[llength $found] files match $pattern" }
  return [lindex $found 0]
}

# Whether a driver, a pin or an input port, has any load
proc loaded {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return 1 }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} { return 0 }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { return 1 }
  }
  foreach load [$net getBTerms] {
    if {[$load getIoType] eq "OUTPUT"} { return 1 }
  }
  return 0
}

proc body {} {
  global mode corner lanes

  # Every input must be there before anything is read
  set lane_netlist [one_file $::env(CHECK_LANE_NETLIST)]
  set top_netlist [one_file $::env(CHECK_TOP_NETLIST)]
  set lane_spef [one_file $::env(CHECK_LANE_SPEF)]
  set top_spef [one_file $::env(CHECK_TOP_SPEF)]
  set sdc [one_file $::env(CHECK_SDC)]

  # Read the views of this corner alone, so that generated clocks take no
  # latency from another corner
  puts "reading the $corner views"
  foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_SRAM_LEF)] {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIB_$corner) {
    read_liberty $lib
  }

  # Link the top over the lane netlist, four times. The hierarchy is kept so
  # that each lane's parasitics can be read under its instance.
  puts "linking $top_netlist over $lane_netlist"
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design -hier tridymite_pcc
  foreach lane $lanes {
    if {![llength [get_cells -quiet u_lane$lane/*]]} { fail "u_lane$lane has no cells after linking" }
  }

  # Parasitics: the top's nets, then each lane's under its instance
  puts "reading $top_spef"
  read_spef $top_spef
  foreach lane $lanes {
    puts "reading $lane_spef for u_lane$lane"
    read_spef -path u_lane$lane $lane_spef
  }

  # Constraints of the mode, with the tree's latency once it is built
  if {$::env(CHECK_PROPAGATED)} {
    set ::clock_tree_built 1
  }
  puts "reading $sdc"
  read_sdc $sdc
  if {$::env(CHECK_PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }

  # Every driver with a load must carry parasitics. A placement estimate
  # leaves some out, so there the count is only reported.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing 0
  set heads 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found\s+\d+\s+(partially )?unannotated drivers} $line]} {
      incr heads
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
      if {[loaded $driver]} { incr missing }
    } elseif {[string trim $line] ne ""} {
      fail "cannot read the annotation report line '$line'"
    }
  }
  if {$heads != 2} { fail "cannot read the parasitic annotation report" }
  puts "$missing loaded drivers without parasitics"
  if {$missing > 0 && !$::env(CHECK_ESTIMATED)} {
    fail "$missing loaded drivers without parasitics"
  }

  # Worst paths each way, kept beside the figures
  puts "timing $mode at $corner"
  set setup [worst_slack max]
  set hold [worst_slack min]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(CHECK_REPORT)
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $::env(CHECK_REPORT)
  set figures [format "setup_ns=%.3f hold_ns=%.3f unannotated=%d" $setup $hold $missing]
  puts "$mode $corner: worst setup slack [format %.3f $setup] ns, worst hold slack [format %.3f $hold] ns"
  if {$setup < 0 || $hold < 0} {
    fail "negative slack, $figures, paths in $::env(CHECK_REPORT)"
  }
  puts "PASS $::name $figures"
}

if {[catch body message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0
