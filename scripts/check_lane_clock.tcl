# Lane clock pulse verdict
#
# tclsh scripts/check_lane_clock.tcl LOG STATUS

lassign $argv log status
set name lane_clock_pulses

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

puts "reading $log"
if {![file exists $log]} { fail "no simulation log $log" }
if {$status ne "0"} { fail "the simulation ended with status $status, log $log" }

# Monitor lines; the bench's own lines are its business and are skipped
set lanes [dict create]
set limit ""
set bench ""
set file [open $log]
while {[gets $file line] >= 0} {
  if {[regexp {^BENCH (PASS|FAIL)$} $line -> verdict]} {
    if {$bench ne "FAIL"} { set bench $verdict }
    continue
  }
  if {![string match "PULSE *" $line]} continue
  if {[regexp {^PULSE result lane (\d+) pulses (\d+) stops (\d+) shortest_high_ns (\S+) shortest_low_ns (\S+) short (\d+) unknown (\d+)$} \
        $line -> lane pulses stops high low short unknown]} {
    dict set lanes $lane [list $pulses $stops $high $low $short $unknown]
  } elseif {[regexp {^PULSE end at \S+ ns, limit (\S+) ns$} $line -> limit]} {
  } elseif {[regexp {^PULSE (monitoring|armed|short|lane \d+ clock is)} $line]} {
  } else {
    close $file
    fail "cannot read '$line' in $log"
  }
}
close $file
if {$limit eq ""} { fail "the monitor gave no end line, log $log" }
if {[dict size $lanes] != 4} { fail "[dict size $lanes] lanes reported, expected 4" }

# Every pulse whole, and every lane stopped at least once
set faults {}
set shortest Inf
foreach lane [lsort -integer [dict keys $lanes]] {
  lassign [dict get $lanes $lane] pulses stops high low short unknown
  puts "  lane $lane: $pulses pulses, $stops stops, shortest high $high ns, shortest low $low ns, $short short, $unknown unknown"
  set shortest [expr {min($shortest, $high, $low)}]
  if {$pulses == 0} { lappend faults "lane $lane had no pulse" }
  if {$stops == 0} { lappend faults "lane $lane was never stopped" }
  if {$short > 0} { lappend faults "lane $lane had $short pulses under $limit ns" }
  if {$unknown > 0} { lappend faults "lane $lane clock unknown $unknown times" }
}
if {$bench ne "PASS"} {
  lappend faults "the bench's verdict is [expr {$bench eq "" ? "missing" : "BENCH $bench"}], so the run is not the grade's workload, log $log"
}
if {[llength $faults]} {
  fail "shortest $shortest ns against $limit ns: [join $faults {; }]"
}
puts "PASS $name shortest_pulse_ns=$shortest limit_ns=$limit"
