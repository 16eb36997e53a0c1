# Lane feed with one point off its strap
#
# The first VSS point is moved 10 um west, between two TopMetal1 straps, so
# that it lies on no wire of VSS. The lane's feed check must fail on it.
#
# tclsh tests/cases/lane_feed_off_strap.tcl GOOD.toml BAD.toml

lassign $argv good bad
set file [open $good]
set lines [split [read -nonewline $file] \n]
close $file

# Move the first point under sources.VSS
set net ""
set moved 0
set out {}
foreach line $lines {
  regexp {^sources\.(\S+) = \[$} $line -> net
  if {!$moved && $net eq "VSS" && [regexp {^(\s*\["TopMetal1", )([0-9.]+)(, [0-9.]+\],?)$} $line -> head x tail]} {
    set line "$head[format %.3f [expr {$x - 10.0}]]$tail"
    set moved 1
  }
  lappend out $line
}
if {!$moved} {
  puts "FAIL lane_feed_off_strap: no VSS point in $good"
  exit 1
}

set file [open $bad w]
puts $file [join $out \n]
close $file
puts "moved the first VSS point of $good 10 um west in $bad"
