# Lane netlist with out_valid stuck at 0
#
# The D pin of the one flop that drives the lane's out_valid port is tied to
# 0, so that no lane of a netlist run gives an output sample. Every bench run
# on this netlist must fail.
#
# tclsh tests/cases/bench_lane_valid_stuck.tcl GOOD.v BAD.v

lassign $argv good bad
set file [open $good]
set text [read $file]
close $file

# Find the flop by its Q pin and tie its D pin
set pattern {(\n  sg13g2_df\w+ [^\n]+\(\n    \.Q\(out_valid\),\n(?:    \.\w+\([^\n]*\),\n)*?    \.D\()([^\n]+?)(\),?\n)}
set sites [regexp -all $pattern $text]
if {$sites != 1} {
  puts "FAIL bench_lane_valid_stuck: $sites flops drive out_valid in $good, expected 1"
  exit 1
}
regsub $pattern $text {\11'b0\3} text

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "planted out_valid stuck at 0 in $bad"
