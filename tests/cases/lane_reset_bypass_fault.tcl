# Lane netlist with the reset bypass held in functional mode
#
# The test-mode select of the lane's reset multiplexer is tied to 0, so that
# in shift mode the lane's flops are reset by the synchronizer's last stage,
# a scan flop. This is the fault of design review finding R4. The scan shift
# simulation and the reset query must both fail on it.
#
# tclsh tests/cases/lane_reset_bypass_fault.tcl GOOD.v BAD.v

lassign $argv good bad
set file [open $good]
set text [read $file]
close $file

# Tie the one select that test_mode drives
set sites [regexp -all {\.S\(test_mode\)} $text]
if {$sites != 1} {
  puts "FAIL lane_reset_bypass_fault: $sites multiplexer selects on test_mode in $good, expected 1"
  exit 1
}
regsub {\.S\(test_mode\)} $text {.S(1'b0)} text

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "planted the reset bypass fault in $bad"
