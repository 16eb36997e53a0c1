# Slack at the top's ports and the lanes' pins

set kind $::env(CHECK_KIND)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set name view_timing_${kind}_${mode}_$corner
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set clock_ports {clk_dsp clk_ref pclk}
set lane_clock_pins {clk_lane clk_ref}

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

proc one_file {pattern} {
  set found [glob -nocomplain -- $pattern]
  if {[llength $found] != 1} { fail "[llength $found] files match $pattern" }
  return [lindex $found 0]
}

# Worst slack of a list of pins, or nothing where none is timed
proc worst_of {pins delay} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$delay]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Worst slack of the paths from or to a port
proc port_slack {port direction delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Leaf loads of a net, going down through the pins of other lanes but not
# into the lane given
proc loads {net skip} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[string match $skip/* $name]} continue
    if {[get_property $pin is_hierarchical]} {
      set found [concat $found [loads [get_nets $name] $skip]]
    } elseif {[get_property $pin direction] eq "input"} {
      lappend found $pin
    }
  }
  return $found
}

proc body {} {
  global kind mode corner lanes clock_ports lane_clock_pins

  # Read this corner alone
  foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_SRAM_LEF)] {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIB_$corner) {
    read_liberty $lib
  }

  # The top over the lanes' timing view, or over the routed lane netlist
  set top_netlist [one_file $::env(CHECK_TOP_NETLIST)]
  set top_spef [one_file $::env(CHECK_TOP_SPEF)]
  if {$kind eq "view"} {
    set view [one_file $::env(CHECK_LANE_VIEW)]
    puts "linking $top_netlist over $view"
    read_lef [one_file $::env(CHECK_LANE_LEF)]
    read_liberty $view
    read_verilog $top_netlist
    link_design tridymite_pcc
    read_spef $top_spef
  } elseif {$kind eq "flat"} {
    set lane_netlist [one_file $::env(CHECK_LANE_NETLIST)]
    set lane_spef [one_file $::env(CHECK_LANE_SPEF)]
    puts "linking $top_netlist over $lane_netlist"
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design -hier tridymite_pcc
    read_spef $top_spef
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  } else {
    fail "unknown kind $kind"
  }

  # Constraints of the mode on the built tree. The port budgets count from
  # the register nearest the mean clock arrival, and the lanes' registers
  # would move that mean in the flat design, so the view's session writes its
  # constraints with every reference pin resolved, and the flat one reads them.
  set ::clock_tree_built 1
  read_sdc [one_file $::env(CHECK_SDC)]
  set_propagated_clock [all_clocks]
  if {$kind eq "view"} {
    write_sdc -digits 6 $::env(CHECK_RESOLVED_SDC)
    set file [open $::env(CHECK_RESOLVED_SDC)]
    set text [read $file]
    close $file
    if {![regexp -- {-reference_pin} $text]} { fail "$::env(CHECK_RESOLVED_SDC) has no resolved port budget" }
    puts "wrote $::env(CHECK_RESOLVED_SDC)"
  }

  set out [open $::env(CHECK_OUT) w]
  puts $out "class\tpoint\tdelay\tslack_ns"
  set counts [dict create]

  # Top ports, by the paths that start or end there
  puts "timing the top's ports"
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    foreach delay {max min} {
      set slack [port_slack $port $direction $delay]
      if {$slack eq ""} continue
      puts $out [format "top_%s\t%s\t%s\t%.4f" $direction $port_name $delay $slack]
      dict incr counts top_$direction
    }
  }

  # Lane pins: an input by its check in the view or the loads behind it in
  # the lane, an output by the loads that it drives outside the lane
  puts "timing the lanes' pins"
  foreach lane $lanes {
    set pins [get_pins $lane/*]
    if {![llength $pins]} { fail "$lane has no pins" }
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set port [string range $pin_name [string length $lane/] end]
      if {$port in $lane_clock_pins} continue
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        if {$kind eq "view"} {
          set points [list $pin]
        } else {
          set points [loads [get_nets $pin_name] {}]
        }
      } elseif {$direction eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set points [loads $net $lane]
      } else {
        continue
      }
      foreach delay {max min} {
        set slack [worst_of $points $delay]
        if {$slack eq ""} continue
        puts $out [format "lane_%s\t%s\t%s\t%.4f" $direction $pin_name $delay $slack]
        dict incr counts lane_$direction
      }
    }
  }
  close $out

  foreach class {top_input top_output lane_input lane_output} {
    if {![dict exists $counts $class]} { fail "no timed point of class $class" }
    puts "$class: [dict get $counts $class] slacks"
  }
  puts "PASS $::name slacks in $::env(CHECK_OUT)"
}

if {[catch body message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0
