# Failing endpoints by class

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set name timing_classes_${level}_${mode}_$corner
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set reset_pins {RESET_B SET_B}
set classes {reg2reg inputs outputs lane_pins crossings gate_enables recovery_removal sram}

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

proc one_file {pattern} {
  set found [glob -nocomplain -- $pattern]
  if {[llength $found] == 0} { fail "missing $pattern" }
  if {[llength $found] > 1} { fail "[llength $found] files match $pattern" }
  return [lindex $found 0]
}

# Class of one path end, from its end pin first and its start second
proc path_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[get_property $end is_port]} { return outputs }
  set end_cell [get_cells -of_objects $end]
  set end_ref [get_property $end_cell ref_name]
  set end_pin [get_property $end lib_pin_name]
  if {$end_pin in $::reset_pins} { return recovery_removal }
  if {$end_ref in $::gate_cells || [string match *u_lane_gate* [get_full_name $end_cell]]} { return gate_enables }
  if {[string match RM_IHPSG13* $end_ref]} { return sram }
  if {$end_ref eq "pcc_lane"} { return lane_pins }
  if {[get_property $start is_port]} { return inputs }
  set start_cell [get_cells -of_objects $start]
  set start_ref [get_property $start_cell ref_name]
  if {[string match RM_IHPSG13* $start_ref]} { return sram }
  if {$start_ref eq "pcc_lane"} { return lane_pins }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne ""} {
    set start_name [get_name $start_clock]
    set end_name [get_name $end_clock]
    # The lane clocks are clk_dsp through a gate, so they count as one domain
    regsub {^clk_lane\d$} $start_name clk_dsp start_name
    regsub {^clk_lane\d$} $end_name clk_dsp end_name
    if {$start_name ne $end_name} { return crossings }
  }
  return reg2reg
}

proc body {} {
  global level mode corner classes

  # Check that every input is there before anything is read
  set netlist [one_file $::env(CHECK_NETLIST)]
  set spef [one_file $::env(CHECK_SPEF)]
  set sdc [one_file $::env(CHECK_SDC)]
  set libraries [lmap lib $::env(FLOW_LIB_$corner) {one_file $lib}]
  set views [lmap view $::env(CHECK_VIEWS) {one_file $view}]

  # Read this corner alone
  foreach lib [concat $libraries $views] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef

  # Constraints with the tree's latency, as sign-off times them
  set ::clock_tree_built 1
  puts "reading $sdc at grade $::env(PCC_GRADE)"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set report [open $::env(CHECK_REPORT) w]
  foreach delay {max min} check {setup hold} {
    foreach class $classes {
      dict set counts $class 0
      dict set worst $class 0.0
      dict set total $class 0.0
      dict set examples $class {}
    }

    # Every failing endpoint once, at its worst path
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0.0]
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} { fail "cannot read a slack: '$slack'" }
      if {$slack >= 0.0} continue
      set class [path_class $path]
      dict incr counts $class
      dict set total $class [expr {[dict get $total $class] + $slack}]
      if {$slack < [dict get $worst $class]} { dict set worst $class $slack }
      if {[llength [dict get $examples $class]] < 12} {
        dict lappend examples $class [format "%8.3f  %s -> %s" $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }

    # One line a class, then the worst endpoints of each. The log shows only
    # the classes that fail.
    set failing 0
    foreach class $classes {
      set line [format "%s %s %s %s %-16s count=%d wns=%.3f tns=%.3f" $level $mode $corner $check $class \
        [dict get $counts $class] [dict get $worst $class] [dict get $total $class]]
      puts $report $line
      if {[dict get $counts $class]} {
        puts $line
        incr failing
      }
      foreach example [dict get $examples $class] {
        puts $report "    $example"
      }
    }
    if {!$failing} {
      puts [format "%s %s %s %s %-16s count=0" $level $mode $corner $check none]
    }
  }
  close $report
  puts "written $::name: classes in $::env(CHECK_REPORT)"
}

if {[catch body message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
