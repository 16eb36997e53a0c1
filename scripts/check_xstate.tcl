# Unknown-state verdict
#
# tclsh scripts/check_xstate.tcl LOG STATUS

lassign $argv log status
set name xstate_after_reset

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

puts "reading $log"
if {![file exists $log]} { fail "no simulation log $log" }
if {$status ne "0"} { fail "the simulation ended with status $status, log $log" }

# Monitor lines; the bench's own lines are its business and are skipped
set results {}
set srams [dict create]
set lanes [dict create]
set cycles ""
set bench ""
set file [open $log]
while {[gets $file line] >= 0} {
  if {[regexp {^BENCH (PASS|FAIL)$} $line -> bench]} continue
  if {![string match "XSTATE *" $line]} continue
  if {[regexp {^XSTATE result (\S+) checked (\d+) unknown (\d+) first_ns (\S+)$} $line -> signal checked unknown first]} {
    lappend results [list $signal $checked $unknown $first]
  } elseif {[regexp {^XSTATE data lane (\d+) valid_seen ([01]) unknown_before_valid (\d+)$} $line -> lane seen before]} {
    dict set lanes $lane [list $seen $before]
  } elseif {[regexp {^XSTATE sram (\S+) word 0 (unknown|known)$} $line -> sram start]} {
    dict set srams $sram $start
  } elseif {[regexp {^XSTATE end at \S+ ns after (\d+) clk_dsp cycles$} $line -> cycles]} {
  } elseif {[regexp {^XSTATE (monitoring|unknown|lane \d+ first valid|stretch of)} $line]} {
  } else {
    close $file
    fail "cannot read '$line' in $log"
  }
}
close $file
if {$cycles eq "" || ![llength $results]} { fail "the monitor gave no results, log $log" }
if {$bench ne ""} {
  puts "the bench's own verdict, not judged here: BENCH $bench"
}

# The SRAM models must start unknown, or the run shows nothing
if {[dict size $srams] != 3} { fail "[dict size $srams] SRAM start states reported, expected 3" }
dict for {sram start} $srams {
  puts "  SRAM $sram starts $start"
  if {$start ne "unknown"} { fail "SRAM $sram starts known, so unknown reads are not simulated" }
}

# Every output known at every sample, and every lane seen valid
set faults {}
set samples 0
foreach result $results {
  lassign $result signal checked unknown first
  incr samples $checked
  puts [format "  %-24s %7d samples, %d unknown" $signal $checked $unknown]
  if {$checked == 0} {
    lappend faults "$signal never sampled"
  } elseif {$unknown > 0} {
    lappend faults "$signal unknown $unknown times from $first ns"
  }
}
if {[dict size $lanes] != 4} { fail "[dict size $lanes] lanes reported, expected 4" }
dict for {lane counts} $lanes {
  lassign $counts seen before
  puts "  lane $lane: valid output seen $seen, out_data unknown before it $before times"
  if {!$seen} {
    lappend faults "lane $lane gave no valid output, so its data output was never judged"
  }
}
if {[llength $faults]} {
  fail "[llength $faults] faults: [join [lrange $faults 0 5] {; }]"
}
puts "PASS $name outputs=[llength $results] samples=$samples dsp_cycles=$cycles"
