# Abstract with one west pin moved to the east edge

lassign $argv source pin target

set file [open $source]
set lines [split [read $file] \n]
close $file

# Find the outline's width
set width ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} break
}
if {$width eq ""} {
  puts "no SIZE in $source"
  exit 1
}

# Mirror each shape of the pin onto the east edge
set inside 0
set moved 0
set result {}
foreach line $lines {
  if {[regexp "^\\s*PIN\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} { set inside 1 }
  if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
    if {$x0 != 0} {
      puts "$pin does not lie on the west edge of $source"
      exit 1
    }
    set line [format "%s%g %s %g %s ;" $lead [expr {$width - $x1}] $y0 $width $y1]
    incr moved
  }
  if {$inside && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} { set inside 0 }
  lappend result $line
}
if {!$moved} {
  puts "no shape of $pin in $source"
  exit 1
}

set file [open $target w]
puts -nonewline $file [join $result \n]
close $file
puts "moved $moved shapes of $pin to the east edge in $target"
