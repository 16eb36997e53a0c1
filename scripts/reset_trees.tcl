# Reset trees: depth, insertion and margins

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set name reset_trees_${level}_${mode}_$corner
set reset_pins {RESET_B SET_B}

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

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} { fail "no $property at [get_full_name $pin]: '$value'" }
  return $value
}

# Whether a pin carries a finite arrival of the release edge
proc timed {pin} {
  set late [number $pin arrival_max_rise]
  set early [number $pin arrival_min_rise]
  return [expr {abs($late) < 1e6 && abs($early) < 1e6}]
}

# Driver of a pin's net above its buffers and inverters, and the number passed
proc tree_root {pin} {
  set depth 0
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { fail "[get_full_name $pin] is not connected" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set port [get_ports -quiet -of_objects $net]
      if {![llength $port]} { fail "no driver for [get_full_name $pin]" }
      return [list $port $depth]
    }
    set cell [get_cells -of_objects $driver]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return [list $driver $depth]
    }
    incr depth
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc body {} {
  global level mode corner

  # Check that every input is there before anything is read
  set netlist [one_file $::env(CHECK_NETLIST)]
  set spef [one_file $::env(CHECK_SPEF)]
  set sdc [one_file $::env(CHECK_SDC)]
  set libraries [lmap lib $::env(FLOW_LIB_$corner) {one_file $lib}]
  set views [lmap view $::env(CHECK_VIEWS) {one_file $view}]

  foreach lib [concat $libraries $views] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef
  set ::clock_tree_built 1
  puts "reading $sdc at grade $::env(PCC_GRADE)"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Group the asynchronous pins of every register by the root of their tree
  set trees [dict create]
  foreach cell [get_cells -hierarchical *] {
    foreach pin_name $::reset_pins {
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
      if {![llength $pin]} continue
      lassign [tree_root $pin] root depth
      dict lappend trees [get_full_name $root] [list $pin $depth $root]
    }
  }
  if {![dict size $trees]} { fail "no asynchronous register pin in $level" }

  # Release edge (rising) of each tree: insertion from its root, slew, margins
  set report [open $::env(CHECK_REPORT) w]
  dict for {root_name sinks} $trees {
    set count [llength $sinks]
    set root [lindex $sinks 0 2]
    if {[get_property $root is_port] == 0 && [string match sg13g2_tie* [get_property [get_cells -of_objects $root] ref_name]]} {
      set line [format "%s %s %s %-48s sinks=%d tied" $level $mode $corner $root_name $count]
      puts $line
      puts $report $line
      continue
    }
    if {![timed $root]} {
      set line [format "%s %s %s %-48s sinks=%d untimed" $level $mode $corner $root_name $count]
      puts $line
      puts $report $line
      continue
    }
    set root_max [number $root arrival_max_rise]
    set root_min [number $root arrival_min_rise]
    set depth_max 0
    set depth_min 1000
    set insertion_max -1e9
    set insertion_min 1e9
    set slew 0.0
    set recovery 1e9
    set removal 1e9
    set untimed 0
    foreach sink $sinks {
      lassign $sink pin depth
      if {![timed $pin]} {
        incr untimed
        continue
      }
      set depth_max [expr {max($depth_max, $depth)}]
      set depth_min [expr {min($depth_min, $depth)}]
      set insertion_max [expr {max($insertion_max, [number $pin arrival_max_rise] - $root_max)}]
      set insertion_min [expr {min($insertion_min, [number $pin arrival_min_rise] - $root_min)}]
      set slew [expr {max($slew, [number $pin slew_max])}]
      # An untimed pin, such as one that case analysis cuts off, has no slack
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {[string is double -strict $setup]} { set recovery [expr {min($recovery, $setup)}] }
      if {[string is double -strict $hold]} { set removal [expr {min($removal, $hold)}] }
    }
    set line [format "%s %s %s %-48s sinks=%d untimed=%d depth=%d-%d insertion_ns=%.3f-%.3f slew_ns=%.3f recovery_ns=%s removal_ns=%s" \
      $level $mode $corner $root_name $count $untimed $depth_min $depth_max $insertion_min $insertion_max $slew \
      [expr {$recovery < 1e9 ? [format %.3f $recovery] : "untimed"}] [expr {$removal < 1e9 ? [format %.3f $removal] : "untimed"}]]
    puts $line
    puts $report $line
  }
  close $report
  puts "written $::name: [dict size $trees] trees"
}

if {[catch body message]} {
  fail "stopped: [lindex [split $message \n] 0] ([lindex [split $::errorInfo \n] end-2])"
}
