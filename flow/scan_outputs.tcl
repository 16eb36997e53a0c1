# Netlist copy without the scan outputs, for the equivalence proof

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Port list, declaration and the assigns that drive the port
regsub {\n\s*scan_out,} $text {} text
regsub {,\n\s*scan_out\)} $text {)} text
regsub -all -line {^\s*output\s+(\[\d+:\d+\]\s+)?scan_out;\s*$} $text {} text
regsub -all -line {^\s*assign\s+scan_out\[\d+\]\s*=.*;\s*$} $text {} text

# Cell pins wired to the port keep a wire of their own
set opened {}
while {[regexp {\(scan_out\[(\d+)\]\)} $text -> bit]} {
  regsub "\\(scan_out\\\[$bit\\\]\\)" $text "(scan_out_open_$bit)" text
  lappend opened $bit
}
foreach bit $opened {
  regsub {(\n\s*wire )} $text "\n wire scan_out_open_$bit;\\1" text
}
if {[regexp {scan_out\[} $text]} {
  puts stderr "scan_out is still named in $target"
  exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "wrote $target without scan_out"
