# Hand-off constraints of one mode

source [file join [file dirname [info script]] lib.tcl]

set mode $::env(FLOW_MODE)
set handoff $::env(FLOW_HANDOFF)
set written $handoff/${flow_level}_$mode.sdc
set slacks $handoff/work/${flow_level}_${mode}_slack.txt
file mkdir $handoff/work

# Worst slack of each path group and corner, as one line each
proc group_slacks {} {
  set lines {}
  foreach delay {max min} {
    foreach scene {slow fast} {
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set group [expr {$clock eq "" ? "unclocked" : [get_property $clock name]}]
        lappend lines [format "%s %s %s %.4f" $delay $scene $group [get_property $path slack]]
      }
    }
  }
  if {![llength $lines]} { flow_fail "no path is timed" }
  return [lsort $lines]
}

# Load the routed level at the slow and fast corners on their parasitics, so
# that the mean clock arrivals are those that sign-off measures
read_db $flow_dir/6_final.odb
define_corners slow fast
foreach corner {slow fast} {
  read_libraries $corner $corner
  read_spef -corner $corner $flow_dir/parasitics/${flow_level}_$corner.spef
}
set ::clock_tree_built 1

# Read the mode's own constraints and write them back with every expression
# and reference pin resolved. A second session reads the written file and
# must time every path group as the first did.
if {$::env(FLOW_PHASE) eq "write"} {
  read_sdc $flow_root/constraints/${flow_level}_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $written
  set file [open $slacks w]
  puts $file [join [group_slacks] \n]
  close $file

  # Check the written file for every clock and for resolved budgets
  if {![file exists $written] || [file size $written] == 0} { flow_fail "$written is missing or empty" }
  set file [open $written]
  set text [read $file]
  close $file
  foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    if {![regexp "create(_generated)?_clock \[^\n\]*-name $clock_name\\M" $text]} {
      flow_fail "$written does not create $clock_name"
    }
  }
  set references [regexp -all -- {-reference_pin} $text]
  if {!$references} { flow_fail "$written has no port budget with a reference pin" }
  if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival} $text]} { flow_fail "$written still calls a procedure" }
  puts "wrote $written: [llength [all_clocks]] clocks, $references budgets with a reference pin"
} else {
  read_sdc $written
  set file [open $slacks]
  set expected [split [string trim [read $file]] \n]
  close $file
  set found [group_slacks]
  if {$found ne $expected} {
    puts "from the mode's constraints:\n[join $expected \n]"
    puts "from $written:\n[join $found \n]"
    flow_fail "$written does not time the level as the mode's constraints do"
  }
  puts "$written times all [llength $found] path groups and corners as the mode's constraints do"
}
