# Window SRAM read path of the lane at the slow corner

source [file join [file dirname [info script]] .. flow lib.tcl]
source $flow_root/flow/$flow_level/setup.tcl

set stage $::env(CHECK_STAGE)
set report $::env(CHECK_REPORT)
puts "window read path of $flow_level at $stage, slow corner, $::env(PCC_GRADE) grade, from $flow_dir/$stage.odb"
read_db $flow_dir/$stage.odb
read_libraries slow
set ::flow_scan_free 1

# Placed stages have ideal clocks and placement wires, the routed one its
# propagated tree and the layout's own extraction
set routed [expr {[scan $stage %d] >= 6}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $flow_root/constraints/${flow_level}_func.sdc
source $::env(FLOW_RC)
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)
} else {
  estimate_parasitics -placement
}

# The macro's read clock pin and the read register
set macros [instances_of $window_sram]
if {[llength $macros] != 1} { flow_fail "[llength $macros] instances of $window_sram, expected 1" }
set macro [[lindex $macros 0] getName]
set clock_pin [get_pins $macro/B_CLK]
set registers [get_cells $read_register_pattern]
if {![llength $registers]} { flow_fail "no read register matches $read_register_pattern" }

# Worst path through each read data bit into the register
set paths [find_timing_paths -from $clock_pin -to $registers -path_delay max -group_path_count 64 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { flow_fail "no timed path from $macro/B_CLK to the read register" }
puts "  [llength $paths] read paths into [llength $registers] register bits"
set worst [lindex $paths 0]
set worst_slack [get_property $worst slack]
set ends [lmap path $paths {get_property $path slack}]

# Clock arrivals at the macro and at the worst path's register
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk_lane \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    flow_fail "no rising clk_lane arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set end_pin [get_property $worst endpoint]
set register_clock [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "lib_pin_name == CLK"]
set macro_arrival [rise_arrival $clock_pin]
set register_arrival [rise_arrival $register_clock]

set file [open $report w]
puts $file "window read path of $flow_level at $stage, slow corner, $::env(PCC_GRADE) grade"
report_checks -from $clock_pin -to [get_cells -of_objects $end_pin] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > /dev/null
close $file
with_output_to_variable text {report_checks -from $clock_pin -to [get_cells -of_objects $end_pin] -path_delay max \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3}
set file [open $report a]
puts $file $text
close $file

puts [format "FIGURE window_read_slack_ns %.3f" $worst_slack]
puts [format "FIGURE window_read_slack_best_ns %.3f" [tcl::mathfunc::max {*}$ends]]
puts [format "FIGURE window_read_clock_ns %.3f" $macro_arrival]
puts [format "FIGURE read_register_clock_ns %.3f" $register_arrival]
puts [format "FIGURE read_register_late_ns %.3f" [expr {$register_arrival - $macro_arrival}]]
puts "  worst end [get_full_name $end_pin], path in $report"
if {$worst_slack < 0} {
  puts [format "FAIL window_read: worst slack %.3f ns at %s" $worst_slack [get_full_name $end_pin]]
  exit 1
}
puts [format "PASS window_read: worst slack %.3f ns, read register clocked %.3f ns after the macro" \
  $worst_slack [expr {$register_arrival - $macro_arrival}]]
