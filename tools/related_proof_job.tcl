# Job from reset with relations between the registers that a change removes and adds

lassign $argv base relations trace

# Keep the base job but its hints, which the relations join
set file [open $base]
foreach line [split [string trimright [read $file]] "\n"] {
  if {[string match "hints:*" $line]} {
    puts "hints: \['inputs/stages', '$relations'\]"
  } else {
    puts $line
  }
}
close $file

# Clock gates stand for their enables, because the checker keeps each gate's
# latch as a state of its own that no relation can name. An edge at which a
# clear ends does not count, as the recovery checks of timing ensure.
puts "clock_gates: as_enables"
puts "race: hold"
puts "report_json: report.json"
puts "trace_vcd: $trace"
