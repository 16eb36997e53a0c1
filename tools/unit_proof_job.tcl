# Equivalence job for one unit against an older unit of the same ports

lassign $argv top libraries clocks threads findings reset relations

# An x, undriven net or full or parallel case in the reference lets the
# netlist take any value there; the log names each one.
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
# Registers may differ between the two, so they are matched by the search.
# A unit with a reset is compared from its reset on.
if {$reset eq ""} {
  puts "mode: replace"
} else {
  puts "mode: reset"
  puts "reset: {$reset: 0}"
  puts "reset_cycles: 2"
}
puts "registers: free"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[[join [lmap clock $clocks {format '%s' $clock}] {, }]\]"
if {[llength $clocks] > 1} {
  # Several clocks: crossings and pulses are left to the crossing checks
  puts "control_rule: off"
}
puts "constants: {scan_en: 0}"
# Relations between the registers that a change replaces join the hints
if {$relations eq ""} {
  puts "hints: \['inputs/stages'\]"
} else {
  puts "hints: \['inputs/stages', '$relations'\]"
  # Each gate's latch is a state of its own that no relation can name, and a
  # change of enable timing leaves the latches without partners
  puts "clock_gates: as_enables"
}
puts "threads: $threads"
puts "budget_wall_s: 600"
