# SAT differences of a lockstep run against release 1.4's RTL
#
# tclsh scripts/check_lockstep_sat.tcl GRADE LOG VERDICT EVENTS EXPECTED

lassign $argv grade log verdict events expected
set name lockstep_sat_case_$grade
set sat 0x01000000
set problems {}

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

proc problem {text} {
  lappend ::problems $text
}

# SNAP_DATA of lane k is at 0x11C + 0x40 k
proc snap_data {address} {
  expr {$address >= 0x11c && $address <= 0x1dc && ($address - 0x11c) % 0x40 == 0}
}

# Words that differ in SAT alone, set in the design
proc sat_only {design reference} {
  expr {($design ^ $reference) == $::sat && ($design & $::sat) != 0}
}

foreach path [list $log $verdict $events] {
  if {![file exists $path]} { fail "no file $path" }
}
if {![string is integer -strict $expected]} { fail "the expected count '$expected' is no number" }

# Reads of SNAP_DATA in the run's events that expect SAT set
set file [open $events]
set planned 0
while {[gets $file line] >= 0} {
  if {![regexp {^\S+ rd ([0-9a-f]+) ([0-9a-f]+) ([0-9a-f]+)$} $line -> address value mask]} continue
  if {[snap_data 0x$address] && ("0x$value" & $sat) && ("0x$mask" & $sat)} {
    incr planned
  }
}
close $file

# The verdict: reference, APB accesses, differing signals and the reasons
set file [open $verdict]
set lines [split [read $file] \n]
close $file
set reference ""
set apb {}
set reads 0
set signals {}
set failing_total 0
set last ""
foreach line $lines {
  if {[regexp {^(PASS|FAIL) } $line]} { set last $line }
  if {[regexp {^  reference RTL of commit (.+)$} $line -> reference]} continue
  if {[regexp {^  apb (\d+) accesses compared \((\d+) in the design, (\d+) in the reference\), (\d+) differing, (\d+) in another pclk cycle} \
         $line -> compared design_done reference_done differing moved]} {
    set apb [list $compared $design_done $reference_done $differing $moved]
    continue
  }
  if {[regexp {^    mismatch access (\d+): design (rd|wr) 0x([0-9a-f]+) wdata \S+ rdata ([0-9a-f]+) slverr ([01x]) at pclk edge (\d+), reference (rd|wr) 0x([0-9a-f]+) wdata \S+ rdata ([0-9a-f]+) slverr ([01x]) at pclk edge (\d+)$} \
         $line -> access design_kind design_address design_data design_error design_edge reference_kind reference_address reference_data reference_error reference_edge]} {
    if {$design_kind ne "rd" || $reference_kind ne "rd" || $design_address ne $reference_address || ![snap_data 0x$design_address]} {
      problem "access $access is no SNAP_DATA read on both sides: $line"
    } elseif {$design_error ne "0" || $reference_error ne "0" || $design_edge != $reference_edge} {
      problem "access $access differs in PSLVERR or cycle: $line"
    } elseif {![sat_only 0x$design_data 0x$reference_data]} {
      problem "access $access differs in more than SAT: design $design_data, reference $reference_data"
    } else {
      incr reads
    }
    continue
  }
  if {[regexp {^    mismatch } $line]} {
    problem "unread APB mismatch: $line"
    continue
  }
  if {[regexp {^  (\S+) window (\S+) value (\d+)/(\d+) design_unknown (\d+)/(\d+) reference_unknown (\d+)/(\d+), from .*, (?:failing (\d+) from \S+ ns|not failing)$} \
         $line -> signal window value forgiven design_unknown design_forgiven reference_unknown reference_forgiven failing]} {
    if {$failing eq ""} { set failing 0 }
    if {![regexp {^u_lane[0-3]\.snap_rdata$} $signal]} {
      problem "$signal differs"
    } elseif {$design_unknown + $design_forgiven + $reference_unknown + $reference_forgiven + $forgiven} {
      problem "$signal differs by unknowns or inside a window: $line"
    }
    lappend signals $signal
    incr failing_total $failing
  }
}
puts "$name: reference [expr {$reference eq "" ? "unknown" : $reference}]"
# Release 1.4's RTL without its SAT patch, with release 1.8's mends alone
if {![regexp {^[0-9a-f]+( with lockstep_reset_mends\.patch)?$} $reference]} {
  problem "the reference is not release 1.4's RTL without the SAT patch: '$reference'"
}

# The reasons of the run's failure: APB reads and port differences only
if {![regexp {^FAIL lockstep_snapshot_sat (.*), log \S+$} $last -> reasons]} {
  fail "the run did not fail as a lockstep run: '$last'"
}
foreach reason [split [string map {"; " \x01} $reasons] \x01] {
  if {[regexp {^(\d+) APB accesses differ in address, data or PSLVERR$} $reason -> count]} {
    set apb_reason $count
  } elseif {[regexp {^(\d+) failing differences in (\d+) signals } $reason -> count count_signals]} {
    set port_reason [list $count $count_signals]
  } else {
    problem "another reason: $reason"
  }
}

# Every SAT read differs, each printed, and nothing else
if {![llength $apb]} { fail "no APB line in $verdict" }
lassign $apb compared design_done reference_done differing moved
if {$design_done != $reference_done || $compared != $design_done || $moved != 0} {
  problem "APB accesses: $design_done in the design, $reference_done in the reference, $compared compared, $moved moved"
}
if {![info exists apb_reason] || $apb_reason != $differing || $reads != $differing} {
  problem "$differing APB accesses differ, [expr {[info exists apb_reason] ? $apb_reason : "none"}] in the reason, $reads read as SAT alone"
}
if {$reads != $expected || $planned != $expected} {
  problem "$reads SNAP_DATA reads differ in SAT, $planned planned in $events, $expected expected"
}

# The lane port that carries the words differs in SAT alone at every edge
set edges 0
set file [open $log]
while {[gets $file line] >= 0} {
  if {![regexp {^LOCKSTEP mismatch at \S+ ns \S+ \S+: (\S+) design (\S+) reference (\S+) \((\S+), (\S+)\)$} \
          $line -> signal design_value reference_value kind place]} continue
  if {![regexp {^u_lane[0-3]\.snap_rdata$} $signal] || $kind ne "value" || $place ne "port"} {
    problem "mismatch of $signal ($kind, $place)"
  } elseif {![sat_only 0x$design_value 0x$reference_value]} {
    problem "$signal differs in more than SAT: design $design_value, reference $reference_value"
  } else {
    incr edges
  }
}
close $file
if {[info exists port_reason]} {
  lassign $port_reason count count_signals
  if {$count != $failing_total || $edges != $failing_total || $count_signals != [llength $signals]} {
    problem "$count port differences in the reason, $failing_total in the signal lines, $edges printed in $log as SAT alone"
  }
} elseif {[llength $signals]} {
  problem "differing signals without a reason line"
}

if {[llength $problems]} {
  foreach text [lrange $problems 0 9] { puts "  $text" }
  fail "[llength $problems] findings beside the SAT reads, log $log"
}
puts "PASS $name $reads SNAP_DATA reads differ in SAT alone ($planned planned by the run, $expected expected),\
      [join [lsort -unique $signals] ,] $edges edges in SAT alone, nothing else"
