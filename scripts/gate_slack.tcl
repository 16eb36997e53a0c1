# Enable checks of the lane clock gates

set corner $::env(CHECK_CORNER)
set name lane_gate_slack_$corner
set gates {}
foreach lane {0 1 2 3} {
  lappend gates u_clock_reset.u_lane_gate$lane.u_cell
}

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

# The one file that a name or pattern gives
proc one_file {pattern} {
  set found [glob -nocomplain -- $pattern]
  if {[llength $found] == 0} { fail "missing $pattern" }
  if {[llength $found] > 1} { fail "[llength $found] files match $pattern" }
  return [lindex $found 0]
}

# Worst check at a gate's enable pin: slack and startpoint
proc enable_check {gate delay} {
  set pin [get_pins -quiet $gate/GATE]
  if {![llength $pin]} { fail "no enable pin $gate/GATE" }
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint]] ne "$gate/GATE"} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { fail "cannot read the $delay slack at $gate/GATE: '$slack'" }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  if {$worst eq ""} { fail "no $delay check at $gate/GATE" }
  return [list $worst $start]
}

proc body {} {
  global corner gates

  # Check that every input is there before anything is read
  set netlist [one_file $::env(CHECK_NETLIST)]
  set spef [one_file $::env(CHECK_SPEF)]
  set sdc [one_file $::env(CHECK_SDC)]
  set lane_view [one_file $::env(FLOW_LANE_VIEWS)/pcc_lane_$corner.lib]
  set libraries [lmap lib $::env(FLOW_LIB_$corner) {one_file $lib}]
  set case ""
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    set case [one_file $::env(CHECK_CASE)]
  }

  # Read this corner alone, so that the lane clocks take no latency from another
  puts "reading the $corner views"
  foreach lib $libraries {
    read_liberty $lib
  }
  read_liberty $lane_view
  puts "linking $netlist"
  read_verilog $netlist
  link_design tridymite_pcc
  puts "reading $spef"
  read_spef $spef

  # Read the constraints with the tree's latency, as sign-off times them
  set ::clock_tree_built 1
  puts "reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$case ne ""} {
    puts "applying case $case"
    source $case
  }

  # Check that each gate's enable net carries parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found\s+\d+\s+(partially )?unannotated drivers} $line]} continue
    if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
      lappend unannotated $driver
    } elseif {[string trim $line] ne ""} {
      fail "cannot read the annotation report line '$line'"
    }
  }
  foreach gate $gates {
    set net [get_nets -quiet -of_objects [get_pins -quiet $gate/GATE]]
    if {![llength $net]} { fail "no enable net at $gate/GATE" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_full_name $driver] in $unannotated} { fail "the enable net of $gate has no parasitics" }
    }
  }

  # Time setup and hold at each enable pin
  puts "enable checks, func mode, $corner corner"
  set rows [list [format "%-36s %-6s %9s %9s  %s" gate corner setup_ns hold_ns "launched by"]]
  puts [lindex $rows 0]
  set failed {}
  set figures {}
  foreach gate $gates {
    lassign [enable_check $gate max] setup start
    lassign [enable_check $gate min] hold
    lappend rows [format "%-36s %-6s %+9.3f %+9.3f  %s" $gate $corner $setup $hold $start]
    puts [lindex $rows end]
    lappend figures [format "%s:%.3f/%.3f" [lindex [split $gate .] 1] $setup $hold]
    if {$setup < 0 || $hold < 0} { lappend failed $gate }
  }
  # Write the table beside the log
  set file [open $::env(CHECK_REPORT) w]
  puts $file "# Lane clock gate enable checks, func mode, $corner corner, from $netlist and $spef"
  puts $file [join $rows \n]
  close $file

  if {[llength $failed]} {
    fail "negative slack at [join $failed {, }]: [join $figures { }]"
  }
  puts "PASS $::name [join $figures { }]"
}

if {[catch body message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0
