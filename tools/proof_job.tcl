# Equivalence job for a netlist with stitched scan

lassign $argv top libraries clocks threads findings

# An x, undriven net or full or parallel case in the reference lets the
# netlist take any value there, as synthesis may; the log names each one.
set golden_x free
set file [open $findings]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    puts stderr "reference finding: $line"
    set golden_x dont_care
  }
}
close $file
puts "input_paths:"
puts "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[[join [lmap clock $clocks {format '%s' $clock}] {, }]\]"
# Several clocks: crossings and pulses are left to the crossing checks
puts "control_rule: off"
# Shift is off; the scan outputs are taken off both designs
puts "constants: {scan_en: 0}"
puts "hints: \['inputs/stages'\]"
puts "threads: $threads"
puts "budget_wall_s: 3600"
