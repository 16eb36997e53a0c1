# Equivalence job from reset, for a netlist against an earlier version's RTL

lassign $argv top libraries clocks resets threads findings budget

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
# Registers may differ in number and timing: both designs are compared at
# their ports from the end of a reset of every domain
puts "mode: reset"
puts "reset: \{[join [lmap reset $resets {format {%s: 0} $reset}] {, }]\}"
puts "reset_cycles: 4"
# Registers without a reset, such as the bridge's response, may hold any
# value that the cycles after the reset leave in them
puts "unset_registers: chosen_after_reset"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[[join [lmap clock $clocks {format '%s' $clock}] {, }]\]"
# Several clocks: crossings and pulses are left to the crossing checks
puts "control_rule: off"
puts "constants: {scan_en: 0, test_mode: 0}"
puts "hints: \['inputs/stages'\]"
puts "threads: $threads"
puts "budget_wall_s: $budget"
