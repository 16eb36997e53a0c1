# Clock gate start verdict
#
# tclsh scripts/check_gate_xstate.tcl LOG STATUS START

lassign $argv log status start
set name gate_xstate_$start

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

if {[llength $argv] != 3 || $start ni {low high}} {
  set name gate_xstate
  fail "usage: check_gate_xstate.tcl LOG STATUS low|high"
}
puts "reading $log"
if {![file exists $log]} { fail "no simulation log $log" }
if {$status ne "0"} { fail "the simulation ended with status $status, log $log" }

# Read the bench top's and the monitors' lines. Lines of other prefixes
# belong to the bench and the other monitors and are judged elsewhere.
set levels [dict create]
set started ""
set released [dict create]
set falls [dict create]
set gates [dict create]
set enable_reports 0
set output_reports 0
set file [open $log]
while {[gets $file line] >= 0} {

  # A monitor line run into another output line would be lost
  if {[string first "GATE " $line] > 0} {
    close $file
    fail "cannot read '$line' in $log"
  }
  if {![string match "GATE *" $line]} continue
  if {[regexp {^GATE clocks start (low|high): clk_dsp (\S) clk_ref (\S) pclk (\S)$} $line -> started dsp ref apb]} {
    set levels [dict create clk_dsp $dsp clk_ref $ref pclk $apb]
  } elseif {[regexp {^GATE released (clk_dsp|clk_ref|pclk) at (\S+) ns$} $line -> clock time]} {
    dict set released $clock $time
  } elseif {[regexp {^GATE first fall of (clk_dsp|clk_ref|pclk) at (\S+) ns$} $line -> clock time]} {
    dict set falls $clock $time
  } elseif {[regexp {^GATE unknown gated_clk [xz] (on a change|before a clock edge|at the end) at \S+ ns in \S+$} $line]} {
    incr output_reports
  } elseif {[regexp {^GATE unknown enable [01xz] test_enable [01xz] at first fall \S+ ns in \S+$} $line]} {
    incr enable_reports
  } elseif {[regexp {^GATE result (\S+) fell ([01]) first_fall_ns (\S+) enable ([01xz]) test_enable ([01xz]) unknown_before_fall (\d+) samples (\d+) unknown (\d+) first_unknown_ns (\S+) clock_unknown (\d+)$} \
               $line -> path fell first_fall enable test_enable before samples unknown first_unknown clock_unknown]} {
    if {[dict exists $gates $path]} {
      close $file
      fail "two results for $path in $log"
    }
    dict set gates $path [list $fell $first_fall $enable $test_enable $before $samples $unknown $first_unknown $clock_unknown]
  } else {
    close $file
    fail "cannot read '$line' in $log"
  }
}
close $file

# The clocks must have started at the asked level
if {$started eq ""} { fail "the bench gave no start level, log $log" }
if {$started ne $start} { fail "the clocks started $started, expected $start" }
set level [expr {$start eq "high" ? 1 : 0}]
dict for {clock value} $levels {
  puts "  $clock starts at $value"
  if {$value ne $level} { fail "$clock starts at $value, expected $level" }
}

# A clock held high must be released, and fall afterwards
if {$start eq "high"} {
  foreach clock {clk_dsp clk_ref pclk} {
    if {![dict exists $released $clock] || ![dict exists $falls $clock]} {
      fail "$clock was not released and seen to fall"
    }
    set release_ns [dict get $released $clock]
    set fall_ns [dict get $falls $clock]
    puts "  $clock released at $release_ns ns, first fall at $fall_ns ns"
    if {$fall_ns <= $release_ns} { fail "$clock fell at $fall_ns ns, before its release at $release_ns ns" }
  }
} elseif {[dict size $released] || [dict size $falls]} {
  fail "a clock was released in a run that starts low"
}

# Every gate must fall once and stay known from then on
set count [dict size $gates]
if {$count == 0} { fail "no clock gate instance reported, log $log" }
set faults {}
set never 0
set unknown_gates 0
set unknown_total 0
set samples_total 0
set before_total 0
set enables {}
set earliest ""
set latest ""
dict for {path result} $gates {
  lassign $result fell first_fall enable test_enable before samples unknown first_unknown clock_unknown
  regsub {^.*\.dut\.} $path {} short
  incr samples_total $samples
  incr before_total $before
  if {!$fell} {
    incr never
    lappend faults "$short clock never fell"
    continue
  }
  if {$earliest eq "" || $first_fall < $earliest} { set earliest $first_fall }
  if {$latest eq "" || $first_fall > $latest} { set latest $first_fall }
  if {[string match {*[xz]*} "$enable$test_enable"]} {
    lappend enables "$short enable $enable test_enable $test_enable"
  }
  if {$samples == 0} {
    lappend faults "$short gated_clk never sampled after its first fall"
  } elseif {$unknown > 0} {
    incr unknown_gates
    incr unknown_total $unknown
    lappend faults "$short gated_clk unknown $unknown times from $first_unknown ns after the first fall at $first_fall ns (clock unknown $clock_unknown times)"
  }
}
puts "  $count clock gates, $never whose clock never fell, first falls from [expr {$earliest eq {} ? {none} : $earliest}] to [expr {$latest eq {} ? {none} : $latest}] ns"
puts "  $samples_total samples after the first fall, $unknown_total unknown in $unknown_gates gates"
puts "  $before_total unknown outputs before the first fall (not judged), $output_reports after it printed in the log"

# An enable that is unknown at the first fall is listed. The output check
# judges what it leaves in the latch.
puts "  gates with an unknown enable at the first fall: [llength $enables]"
foreach entry [lrange $enables 0 9] {
  puts "    $entry"
}
if {[llength $enables] != $enable_reports} {
  fail "[llength $enables] unknown enables in the results, $enable_reports reported during the run"
}

# A gate clock held high must show the unknown latch, or the run did not
# start from unknown
if {$start eq "high" && $before_total == 0} {
  fail "no gate output was unknown before its first fall, so the latches did not start unknown"
}

if {[llength $faults]} {
  fail "[llength $faults] of $count gates: [join [lrange $faults 0 5] {; }]"
}
puts "PASS $name gates=$count samples=$samples_total unknown_before_fall=$before_total enables_unknown_at_fall=[llength $enables]"
