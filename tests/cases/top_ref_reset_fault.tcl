# Top netlist with lane 2's window reset taken from the port
#
# Lane 2's rst_ref_n pin is joined to the rst_ref_n port instead of the top's
# synchronizer, so that lane 2 leaves reset on its own clk_ref edge. This is
# the fault of design review finding R6. The reset query must fail on it.
#
# tclsh tests/cases/top_ref_reset_fault.tcl GOOD.v BAD.v

lassign $argv good bad
set file [open $good]
set text [read $file]
close $file

# Find lane 2's instance and its rst_ref_n connection
set start [string first " pcc_lane u_lane2 (" $text]
set end [string first ");" $text $start]
if {$start < 0 || $end < 0} {
  puts "FAIL top_ref_reset_fault: no instance u_lane2 in $good"
  exit 1
}
set instance [string range $text $start $end]
if {[regsub {\.rst_ref_n\([^)]*\)} $instance {.rst_ref_n(rst_ref_n)} instance] != 1} {
  puts "FAIL top_ref_reset_fault: no rst_ref_n connection on u_lane2 in $good"
  exit 1
}
set text [string replace $text $start $end $instance]

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "planted the lane 2 reset fault in $bad"
