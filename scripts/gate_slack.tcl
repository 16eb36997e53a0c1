# Enable checks of the clock gates

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set name gate_slack_${level}_${mode}_$corner
set gate_cell sg13g2_slgcp_1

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

proc gate_pin {gate pin_name} {
  set pin [get_pins -quiet -of_objects $gate -filter "name == $pin_name"]
  if {[llength $pin] != 1} { fail "no pin $pin_name on [get_full_name $gate]" }
  return $pin
}

# Worst check at a gate's enable pin: slack and startpoint
proc enable_check {gate delay} {
  set pin [gate_pin $gate GATE]
  set pin_name [get_full_name $pin]
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint]] ne $pin_name} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { fail "cannot read the $delay slack at $pin_name: '$slack'" }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  if {$worst eq ""} { fail "no $delay check at $pin_name, the enable is untimed" }
  return [list $worst $start]
}

# Clock sinks below a gate: flop clock pins, macro clock pins (partitions and
# SRAMs) and nested gates. The walk goes through every combinational cell with
# an arc from the clock to an output, so buffers, inverters, delay cells and
# two-input gates of the tree and of repair all pass. Cells without an output,
# the antenna diodes, are no sinks. Any other load fails the check, because
# the flops behind it would go uncounted.
set tree_cells [dict create]
set sink_kinds [dict create]

proc clock_sinks {gate} {
  set gate_name [get_full_name $gate]
  set counts [dict create flops 0 macros 0 nested 0]
  set drivers [list [gate_pin $gate GCLK]]
  set walked [dict create]
  while {[llength $drivers]} {
    set driver [lindex $drivers end]
    set drivers [lrange $drivers 0 end-1]
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set net_name [get_full_name $net]
    if {[dict exists $walked $net_name]} continue
    dict set walked $net_name 1

    if {[llength [get_ports -quiet -of_objects $net]]} {
      fail "the clock below $gate_name leaves through a port on $net_name"
    }

    foreach load [get_pins -quiet -of_objects $net -filter "direction != output"] {
      set cell [get_cells -of_objects $load]
      set kind [get_property $cell ref_name]
      set load_kind $kind/[get_property $load name]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {![llength $outputs]} {
        dict incr ::sink_kinds $load_kind
        continue
      }

      # Sinks
      if {[get_property $cell is_clock_gate] && [get_property [get_property $load liberty_port] is_clock]} {
        dict incr counts nested
        dict incr ::sink_kinds $load_kind
        continue
      }
      if {[get_property $load is_register_clock] && ![get_property $cell is_clock_gate]} {
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
          dict incr counts macros
        } else {
          dict incr counts flops
        }
        dict incr ::sink_kinds $load_kind
        continue
      }

      # Tree cells
      set followed 0
      if {![get_property $cell is_sequential] && ![get_property $cell is_clock_gate]
          && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        foreach output $outputs {
          if {[llength [get_timing_edges -from $load -to $output]]} {
            lappend drivers $output
            set followed 1
          }
        }
      }
      if {!$followed} {
        fail "cannot follow the clock below $gate_name into [get_full_name $load] ($kind)"
      }
      dict set ::tree_cells [get_full_name $cell] $kind
    }
  }
  return $counts
}

proc body {} {
  global level mode corner

  # Check that every input is there before anything is read
  set netlist [one_file $::env(CHECK_NETLIST)]
  set spef [one_file $::env(CHECK_SPEF)]
  set sdc [one_file $::env(CHECK_SDC)]
  set libraries [lmap lib $::env(FLOW_LIB_$corner) {one_file $lib}]
  set views [lmap view $::env(CHECK_VIEWS) {one_file $view}]
  set case ""
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    set case [one_file $::env(CHECK_CASE)]
  }

  # Read this corner alone, so that generated clocks take no latency from another
  puts "reading the $corner views"
  foreach lib [concat $libraries $views] {
    read_liberty $lib
  }
  puts "linking $netlist"
  read_verilog $netlist
  link_design $level

  # Find the gates by their cell
  set gates [get_cells -quiet -hierarchical -filter "ref_name == $::gate_cell"]
  if {![llength $gates]} { fail "no gate: $level has no instance of $::gate_cell" }
  puts "[llength $gates] gates in $level"

  puts "reading $spef"
  read_spef $spef

  # Read the constraints with the tree's latency, as sign-off times them
  set ::clock_tree_built 1
  puts "reading $sdc, $::env(PCC_GRADE) grade"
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
    set net [get_nets -quiet -of_objects [gate_pin $gate GATE]]
    if {![llength $net]} { fail "no enable net at [get_full_name $gate]/GATE" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_full_name $driver] in $unannotated} { fail "the enable net of [get_full_name $gate] has no parasitics" }
    }
  }

  # Time setup and hold at each enable pin and count the sinks below it
  puts "enable checks of $level, $mode mode, $corner corner"
  set width [tcl::mathfunc::max 4 {*}[lmap gate $gates {string length [get_full_name $gate]}]]
  set row "%-${width}s %9s %9s %6s %6s %6s  %s  %s"
  set rows [list [format $row gate setup_ns hold_ns flops macros nested "setup from" "hold from"]]
  puts [lindex $rows 0]
  set failed {}
  set units [dict create]
  set totals [dict create flops 0 macros 0 nested 0]
  foreach gate $gates {
    set gate_name [get_full_name $gate]
    lassign [enable_check $gate max] setup setup_start
    lassign [enable_check $gate min] hold hold_start
    set sinks [clock_sinks $gate]
    lappend rows [format "%-${width}s %+9.3f %+9.3f %6d %6d %6d  %s  %s" $gate_name $setup $hold \
      [dict get $sinks flops] [dict get $sinks macros] [dict get $sinks nested] $setup_start $hold_start]
    puts [lindex $rows end]
    if {$setup < 0 || $hold < 0} { lappend failed $gate_name }
    if {![info exists worst_setup] || $setup < $worst_setup} { set worst_setup $setup }
    if {![info exists worst_hold] || $hold < $worst_hold} { set worst_hold $hold }

    # Add the gate to its unit, the first level of its name
    set unit [lindex [split $gate_name ./] 0]
    dict update units $unit counts {
      if {![info exists counts]} { set counts [dict create gates 0 flops 0 macros 0] }
      dict incr counts gates
      dict incr counts flops [dict get $sinks flops]
      dict incr counts macros [dict get $sinks macros]
    }
    dict for {kind count} $sinks {
      dict incr totals $kind $count
    }
  }

  # Sum the gates and gated flops of each unit
  dict for {unit counts} $units {
    lappend rows [format "unit %s: %d gates, %d gated flops, %d macro clock pins" $unit \
      [dict get $counts gates] [dict get $counts flops] [dict get $counts macros]]
    puts [lindex $rows end]
  }

  # List the cell kinds of the trees and their loads
  set tree_kinds [dict create]
  dict for {cell kind} $::tree_cells {
    dict incr tree_kinds $kind
  }
  foreach {label kinds} [list "tree cells below the gates" $tree_kinds "loads at the ends" $::sink_kinds] {
    set listed [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {format "%s %d" $kind $count}]
    lappend rows "$label: [join $listed {, }]"
    puts [lindex $rows end]
  }

  # Write the table beside the log
  set file [open $::env(CHECK_REPORT) w]
  puts $file "# Clock gate enable checks of $level, $mode mode, $corner corner, $::env(PCC_GRADE) grade, from $netlist and $spef"
  puts $file [join $rows \n]
  close $file

  set figures [format "gates=%d flops=%d macros=%d setup_ns=%.3f hold_ns=%.3f" [llength $gates] \
    [dict get $totals flops] [dict get $totals macros] $worst_setup $worst_hold]
  if {[llength $failed]} {
    fail "negative slack at [join $failed {, }]: $figures"
  }
  puts "PASS $::name $figures"
}

if {[catch body message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0
