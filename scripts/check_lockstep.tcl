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
set bench ""
set summary {}
set rule ""
set reference ""
set coverage ""
set change_count ""
set changes {}
set moved_listed [dict create]
set moved_counts [dict create]
set clocks [dict create]
set windows [dict create]
set settled [dict create]
set differs {}
set first_failing ""
set apb {}
set apb_details {}
set not_compared 0
set counts {}
set file [open $log]
while {[gets $file line] >= 0} {
  if {[regexp {^BENCH (PASS|FAIL)$} $line -> verdict]} {
    set bench $verdict
    continue
  }
  if {![string match "LOCKSTEP *" $line]} continue
  if {[regexp {^LOCKSTEP reference RTL of commit (\S+)$} $line -> reference]} {
  } elseif {[regexp {^LOCKSTEP comparing (\d+) signals: (\d+) top outputs, (\d+) lane ports \((\d+) moved\), (\d+) registers and memory words \((\d+) with reset, (\d+) without, (\d+) reported only\), APB by transaction, (\d+) not compared$} \
               $line -> signals top_outputs lane_ports moved registers with_reset without_reset reported listed]} {
    set coverage [list $top_outputs $lane_ports $moved $registers $with_reset $without_reset $reported]
  } elseif {[regexp {^LOCKSTEP settle rule: (\d+) windows, each open while its reset is asserted and for (\d+) rising edges of its own clock after its release$} \
               $line -> window_count settle_cycles]} {
    set rule [list $window_count $settle_cycles]
  } elseif {[regexp {^LOCKSTEP changes: (\d+) entries$} $line -> change_count]} {
  } elseif {[regexp {^LOCKSTEP change (port \S+ clock \S+ cycles -?\d+ signals \d+|bits \S+ range \d+:\d+ signals \d+|unit \S+ registers \d+): (.+)$} $line -> entry reason]} {
    lappend changes [list $entry $reason]
  } elseif {[regexp {^LOCKSTEP moved (\S+) clock (\S+) cycles (-?\d+) reset (\S+)$} $line -> signal clock cycles reset]} {
    dict set moved_listed $signal [list $clock $cycles $reset]
  } elseif {[regexp {^LOCKSTEP moved (\S+) cycles (-?\d+) edges (\d+) compared (\d+) held_in_reset (\d+) filling (\d+) differing (\d+)$} \
               $line -> signal cycles edges compared held filling differing]} {
    dict set moved_counts $signal [list $cycles $edges $compared $held $filling $differing]
  } elseif {[regexp {^LOCKSTEP settle (\S+) clock (\S+) registers (\d+)$} $line -> window clock members]} {
    dict set windows $window [list $clock $members]
  } elseif {[regexp {^LOCKSTEP settle (\S+) (?:opens|closes) at \S+ ns$} $line]} {
  } elseif {[regexp {^LOCKSTEP settle (\S+) opened (\d+) times open_ns (\S+) open_at_end ([01]) latest_cycle (\d+)$} \
               $line -> window opened open_ns open_at_end latest]} {
    dict set settled $window [list $opened $open_ns $open_at_end $latest]
  } elseif {[regexp {^LOCKSTEP comparison on (\S+) starts at (\S+) ns after (\d+) edges$} $line]} {
  } elseif {[regexp {^LOCKSTEP not compared (top input|top output|lane port|register) \S+: .+$} $line]} {
    incr not_compared
  } elseif {[regexp {^LOCKSTEP mismatch at (\S+) ns (\S+ (?:rise|fall)): (\S+) design (\S+) reference (\S+) \((value|design_unknown|reference_unknown), (port|register|inside|outside|reported)\)$} \
               $line -> time edge signal design_value reference_value kind place]} {
    if {$place in {port register outside} && $first_failing eq ""} {
      set first_failing "$signal at $time ns $edge, design $design_value reference $reference_value ($kind, $place)"
    }
  } elseif {[regexp {^LOCKSTEP apb (mismatch|moved) access \d+: .+$} $line -> what]} {
    if {[llength $apb_details] < 3 || $what eq "mismatch"} {
      lappend apb_details [string range $line 13 end]
    }
  } elseif {[regexp {^LOCKSTEP apb design (\d+) reference (\d+) compared (\d+) differing (\d+) moved (\d+) largest_move (-?\d+) design_only (\d+) reference_only (\d+) unstarted (\d+) in_flight ([01]) cut (\d+)$} \
               $line -> design_done reference_done compared_done differing_done moved_done largest design_only reference_only unstarted in_flight cut]} {
    set apb [list $design_done $reference_done $compared_done $differing_done $moved_done $largest $design_only $reference_only $unstarted $in_flight $cut]
  } elseif {[regexp {^LOCKSTEP clock (\S+) edges (\d+) compared (\d+) with_mismatch (\d+) before_start (\d+) start_ns (\S+)$} \
               $line -> clock edges compared differing before start]} {
    dict set clocks $clock [list $edges $compared $differing $before]
  } elseif {[regexp {^LOCKSTEP differs (\S+) window (\S+) value (\d+)/(\d+) design_unknown (\d+)/(\d+) reference_unknown (\d+)/(\d+) from (\S+) ns (\S+ (?:rise|fall)) to (\S+) ns failing (\d+) from (\S+)$} \
               $line -> signal window a_judged a_forgiven b_judged b_forgiven c_judged c_forgiven from edge last failing from_failing]} {
    lappend differs [list $signal $window $a_judged $a_forgiven $b_judged $b_forgiven $c_judged $c_forgiven $from $last $failing $from_failing]
  } elseif {[regexp {^LOCKSTEP summary run (\S+) signals (\d+) comparisons (\d+) value (\d+)/(\d+) design_unknown (\d+)/(\d+) reference_unknown (\d+)/(\d+) failing (\d+) signals_differing (\d+) signals_failing (\d+) end (\S+) ns$} \
               $line -> run signals comparisons a_judged a_forgiven b_judged b_forgiven c_judged c_forgiven failing differing failing_signals end]} {
    if {[llength $summary]} {
      close $file
      fail "two summary lines in $log"
    }
    set summary [list $run $signals $comparisons $failing $differing $failing_signals $end]
    set counts [list $a_judged $a_forgiven $b_judged $b_forgiven $c_judged $c_forgiven]
  } else {
    close $file
    fail "cannot read '$line' in $log"
  }
}
close $file

# The run itself
if {![llength $coverage]} { fail "the bench printed no comparison list (exit $status), log $log" }
if {![llength $summary]} { fail "no summary line, so the run did not end through the bench (exit $status), log $log" }
lassign $summary run signals comparisons failing differing failing_signals end
if {$run ne $test} { fail "the log is of run '$run', not $test" }
if {$reference eq "" || $reference eq "unknown"} { fail "the log names no reference commit" }
if {$listed != $not_compared} { fail "$listed signals announced as not compared, $not_compared listed" }
lassign $coverage top_outputs lane_ports moved registers with_reset without_reset reported
set reference_patches [lassign [split $reference +] reference_commit]
set reference_patch [join $reference_patches +]
puts "  reference RTL of commit [string range $reference_commit 0 11][expr {$reference_patch eq "" ? "" : " with [join $reference_patches {, }]"}]"
puts "  $top_outputs top outputs and $lane_ports lane ports at every edge ($moved at a moved cycle),\
      $registers registers and memory words ($with_reset with reset, $without_reset without, $reported reported only)"
if {$not_compared} {
  puts "  $not_compared signals not compared, listed in $log"
}

# Every change in the table, with its reason, and every moved port compared
if {$change_count eq "" || [llength $changes] != $change_count} {
  fail "[llength $changes] changes listed, [expr {$change_count eq "" ? "none" : $change_count}] announced"
}
foreach change $changes {
  lassign $change entry reason
  puts "  change $entry: $reason"
}
set reasons {}
if {[dict size $moved_listed] != $moved || [dict size $moved_counts] != $moved} {
  fail "$moved moved ports announced, [dict size $moved_listed] listed and [dict size $moved_counts] counted"
}
dict for {signal entry} $moved_listed {
  lassign $entry clock cycles reset
  if {![dict exists $moved_counts $signal]} { fail "no count for moved port $signal" }
  lassign [dict get $moved_counts $signal] counted_cycles moved_edges moved_compared held filling moved_differing
  puts "  moved $signal [format %+d $cycles] $clock cycles: $moved_compared edges compared, $held held in reset $reset,\
        $filling filling, $moved_differing differing"
  if {$moved_compared == 0} {
    lappend reasons "moved port $signal was never compared"
  }
}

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

# Every settle window must be listed, open at the start, released and closed
# again, or its registers were never compared strictly
if {![llength $rule]} { fail "the bench printed no settle rule" }
lassign $rule window_count settle_cycles
if {[dict size $windows] != $window_count} {
  fail "$window_count settle windows announced, [dict size $windows] listed"
}
dict for {window entry} $windows {
  lassign $entry clock members
  if {![dict exists $settled $window]} { fail "no final line of settle window $window" }
  lassign [dict get $settled $window] opened open_ns open_at_end latest
  puts [format "  window %-18s %-17s %4d registers, opened %d times, open %.3f ns, latest difference %d of %d rises after release" \
          $window $clock $members $opened $open_ns $latest $settle_cycles]
  if {$opened == 0} {
    lappend reasons "settle window $window never opened, although every reset starts asserted"
  }
  if {$open_at_end} {
    lappend reasons "settle window $window is still open at the end of the run"
  }
}

# APB by transaction: the same accesses in the same order, each with the
# same address, data and PSLVERR, in any pclk cycle
if {![llength $apb]} { fail "no APB transaction count" }
lassign $apb design_done reference_done compared_done differing_done moved_done largest design_only reference_only unstarted in_flight cut
puts "  apb $compared_done accesses compared ($design_done in the design, $reference_done in the reference), $differing_done differing,\
      $moved_done in another pclk cycle, largest move $largest cycles, $cut cut by presetn on the reference"
foreach detail $apb_details {
  puts "    $detail"
}
if {$compared_done != [expr {min($design_done, $reference_done)}]} {
  fail "$compared_done accesses compared of $design_done and $reference_done"
}
if {$differing_done} {
  lappend reasons "$differing_done APB accesses differ in address, data or PSLVERR"
}
if {$design_only || $reference_only} {
  lappend reasons "APB accesses completed on one side only: $design_only in the design, $reference_only in the reference\
                   ($unstarted not started and $in_flight in flight on the reference)"
}

# Sum the differing signals and hold them to the summary
set totals {0 0 0 0 0 0}
set failing_sum 0
set failing_listed 0
foreach entry $differs {
  lassign $entry signal window a_judged a_forgiven b_judged b_forgiven c_judged c_forgiven from last signal_failing from_failing
  set values [list $a_judged $a_forgiven $b_judged $b_forgiven $c_judged $c_forgiven]
  set totals [lmap total $totals value $values {expr {$total + $value}}]
  incr failing_sum $signal_failing
  if {$signal_failing} { incr failing_listed }
  set mark [expr {$signal_failing ? "failing $signal_failing from $from_failing ns" : "not failing"}]
  puts "  $signal window $window value $a_judged/$a_forgiven design_unknown $b_judged/$b_forgiven\
        reference_unknown $c_judged/$c_forgiven, from $from ns to $last ns, $mark"
}
if {$totals ne $counts || $failing_sum != $failing || [llength $differs] != $differing || $failing_listed != $failing_signals} {
  fail "the differing signals do not add up to the summary (counts $totals against $counts,\
        failing $failing_sum against $failing, signals [llength $differs]/$failing_listed against $differing/$failing_signals)"
}
lassign $counts a_judged a_forgiven b_judged b_forgiven c_judged c_forgiven
set figures "value=$a_judged/$a_forgiven design_unknown=$b_judged/$b_forgiven reference_unknown=$c_judged/$c_forgiven"

# Failures, then the run's own
if {$failing != 0} {
  if {$first_failing eq ""} { set first_failing "not printed" }
  lappend reasons "$failing failing differences in $failing_signals signals ($figures, judged/forgiven), first $first_failing"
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
puts "PASS $name reference=[string range $reference_commit 0 6][expr {$reference_patch eq "" ? "" : "+$reference_patch"}] signals=$signals comparisons=$comparisons $figures\
      differing=$differing windows=$window_count moved_ports=$moved edges=[join $edges_text ,]\
      apb=$compared_done apb_moved=$moved_done apb_largest_move=$largest not_compared=$not_compared end_ns=$end"
