# Lockstep verdict of one run
#
# tclsh scripts/check_lockstep.tcl LOG STATUS TEST

lassign $argv log status test
set name lockstep_$test

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

puts "reading $log"
if {$test eq ""} { fail "no run named" }
if {![file exists $log]} { fail "no simulation log $log" }

# Read every lockstep line; any other lockstep line is an error
set kinds {value gated_unknown reference_unknown}
set bench ""
set summary {}
set rule ""
set clocks [dict create]
set windows [dict create]
set settled [dict create]
set differs {}
set first_failing ""
set not_compared 0
set coverage ""
set counts {}
set file [open $log]
while {[gets $file line] >= 0} {
  if {[regexp {^BENCH (PASS|FAIL)$} $line -> verdict]} {
    set bench $verdict
    continue
  }
  if {![string match "LOCKSTEP *" $line]} continue
  if {[regexp {^LOCKSTEP comparing (\d+) signals: .*, (\d+) not compared$} $line -> signals listed]} {
    set coverage $line
  } elseif {[regexp {^LOCKSTEP settle rule: (\d+) windows, each open while its reset is asserted and for (\d+) rising edges of its own clock after its release$} \
               $line -> window_count settle_cycles]} {
    set rule [list $window_count $settle_cycles]
  } elseif {[regexp {^LOCKSTEP settle (\S+) clock (\S+) signals (\d+)$} $line -> window clock members]} {
    dict set windows $window [list $clock $members]
  } elseif {[regexp {^LOCKSTEP settle (\S+) (?:opens|closes) at \S+ ns$} $line]} {
  } elseif {[regexp {^LOCKSTEP settle (\S+) opened (\d+) times open_ns (\S+) open_at_end ([01]) latest_cycle (\d+)$} \
               $line -> window opened open_ns open_at_end latest]} {
    dict set settled $window [list $opened $open_ns $open_at_end $latest]
  } elseif {[regexp {^LOCKSTEP comparison on (\S+) starts at (\S+) ns after (\d+) edges$} $line]} {
  } elseif {[regexp {^LOCKSTEP bank \S+ window \S+ registers \d+ not_compared \d+$} $line]} {
  } elseif {[regexp {^LOCKSTEP alias \S+ compared as \S+$} $line]} {
  } elseif {[regexp {^LOCKSTEP not compared (top input|top output|lane port|register|bank) \S+: .+$} $line]} {
    incr not_compared
  } elseif {[regexp {^LOCKSTEP mismatch at (\S+) ns (\S+ (?:rise|fall)): (\S+) gated (\S+) reference (\S+) \((value|gated_unknown|reference_unknown), (inside|outside|port)\)$} \
               $line -> time edge signal gated reference kind place]} {
    set failing [expr {$place eq "port" || ($place eq "outside" && $kind ne "reference_unknown")}]
    if {$failing && $first_failing eq ""} {
      set first_failing "$signal at $time ns $edge, gated $gated reference $reference ($kind, $place)"
    }
  } elseif {[regexp {^LOCKSTEP clock (\S+) edges (\d+) compared (\d+) with_mismatch (\d+) before_start (\d+) start_ns (\S+)$} \
               $line -> clock edges compared differing before start]} {
    dict set clocks $clock [list $edges $compared $differing $before]
  } elseif {[regexp {^LOCKSTEP differs (\S+) window (\S+) value (\d+)/(\d+) gated_unknown (\d+)/(\d+) reference_unknown (\d+)/(\d+) from (\S+) ns (\S+ (?:rise|fall)) to (\S+) ns failing (\d+) from (\S+)$} \
               $line -> signal window a_in a_out b_in b_out c_in c_out from edge last failing from_failing]} {
    lappend differs [list $signal $window $a_in $a_out $b_in $b_out $c_in $c_out $from $last $failing $from_failing]
  } elseif {[regexp {^LOCKSTEP summary run (\S+) signals (\d+) comparisons (\d+) value (\d+)/(\d+) gated_unknown (\d+)/(\d+) reference_unknown (\d+)/(\d+) failing (\d+) signals_differing (\d+) signals_failing (\d+) end (\S+) ns$} \
               $line -> run signals comparisons a_in a_out b_in b_out c_in c_out failing differing failing_signals end]} {
    if {[llength $summary]} {
      close $file
      fail "two summary lines in $log"
    }
    set summary [list $run $signals $comparisons $failing $differing $failing_signals $end]
    set counts [list $a_in $a_out $b_in $b_out $c_in $c_out]
  } else {
    close $file
    fail "cannot read '$line' in $log"
  }
}
close $file

# The run itself
if {$coverage eq ""} { fail "the bench printed no comparison list (exit $status), log $log" }
if {![llength $summary]} { fail "no summary line, so the run did not end through the bench (exit $status), log $log" }
lassign $summary run signals comparisons failing differing failing_signals end
if {$run ne $test} { fail "the log is of run '$run', not $test" }
if {$listed != $not_compared} { fail "$listed signals announced as not compared, $not_compared listed" }

# Comparisons on every clock
set edges_text {}
foreach clock {clk_dsp clk_ref pclk} {
  if {![dict exists $clocks $clock]} { fail "no comparison count for $clock" }
  lassign [dict get $clocks $clock] edges compared differing_edges before
  if {$compared == 0} { fail "no comparison made at $clock edges ($edges edges, $before before the start)" }
  puts [format "  %-8s %7d edges, %7d compared, %6d with a difference, start after %d edges" \
          $clock $edges $compared $differing_edges $before]
  lappend edges_text "$clock:$compared"
}
if {$signals == 0 || $comparisons == 0} { fail "no comparison made ($signals signals)" }
if {$not_compared} {
  puts "  $not_compared signals not compared, listed in $log"
}

# Every settle window must be listed, open at the start, released and closed
# again, or its registers were never compared strictly
if {![llength $rule]} { fail "the bench printed no settle rule" }
lassign $rule window_count settle_cycles
if {[dict size $windows] != $window_count || $window_count == 0} {
  fail "$window_count settle windows announced, [dict size $windows] listed"
}
set reasons {}
dict for {window entry} $windows {
  lassign $entry clock members
  if {![dict exists $settled $window]} { fail "no final line of settle window $window" }
  lassign [dict get $settled $window] opened open_ns open_at_end latest
  puts [format "  window %-18s %-17s %4d signals, opened %d times, open %.3f ns, latest difference %d of %d rises after release" \
          $window $clock $members $opened $open_ns $latest $settle_cycles]
  if {$opened == 0} {
    lappend reasons "settle window $window never opened, although every reset starts asserted"
  }
  if {$open_at_end} {
    lappend reasons "settle window $window is still open at the end of the run"
  }
}

# Sum the differing signals and hold them to the summary
set totals {0 0 0 0 0 0}
set failing_sum 0
set failing_listed 0
foreach entry $differs {
  lassign $entry signal window a_in a_out b_in b_out c_in c_out from last signal_failing from_failing
  set values [list $a_in $a_out $b_in $b_out $c_in $c_out]
  set totals [lmap total $totals value $values {expr {$total + $value}}]
  incr failing_sum $signal_failing
  if {$signal_failing} { incr failing_listed }
  set mark [expr {$signal_failing ? "failing $signal_failing from $from_failing ns" : "not failing"}]
  puts "  $signal window $window value $a_in/$a_out gated_unknown $b_in/$b_out reference_unknown $c_in/$c_out,\
        from $from ns to $last ns, $mark"
}
if {$totals ne $counts || $failing_sum != $failing || [llength $differs] != $differing || $failing_listed != $failing_signals} {
  fail "the differing signals do not add up to the summary (counts $totals against $counts,\
        failing $failing_sum against $failing, signals [llength $differs]/$failing_listed against $differing/$failing_signals)"
}
lassign $counts a_in a_out b_in b_out c_in c_out
set figures "value=$a_in/$a_out gated_unknown=$b_in/$b_out reference_unknown=$c_in/$c_out"

# Failures outside the windows and at the ports, then the run's own
if {$failing != 0} {
  if {$first_failing eq ""} { set first_failing "not printed" }
  lappend reasons "$failing failing differences in $failing_signals signals ($figures, inside/outside), first $first_failing"
}
if {$bench ne "PASS"} {
  lappend reasons "the bench's own verdict is [expr {$bench eq "" ? "missing" : "BENCH $bench"}]"
}
if {$status ne "0"} {
  lappend reasons "the simulation ended with status $status"
}
if {[llength $reasons]} {
  fail "[join $reasons {; }], log $log"
}
puts "PASS $name signals=$signals comparisons=$comparisons $figures differing=$differing windows=$window_count\
      edges=[join $edges_text ,] not_compared=$not_compared end_ns=$end"
