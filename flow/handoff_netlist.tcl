# Hand-off netlists and parasitics

source [file join [file dirname [info script]] lib.tcl]

set handoff $::env(FLOW_HANDOFF)
read_db $flow_dir/6_final.odb

# Write the netlist without and with the supply pins
set netlist $handoff/$flow_level.v
set powered $handoff/${flow_level}_power.v
write_verilog $netlist
write_verilog -include_pwr_gnd $powered

# Extract with the kit's rules, which must hold exactly one process corner,
# because the hand-off names a single SPEF. A hardened block's inside is not
# extracted here, so the top's file ends at the lanes' pins.
set rules [open $::env(FLOW_RCX)]
set models [regexp -all -line {^DensityModel\s+\d+} [read $rules]]
close $rules
if {$models != 1} { flow_fail "the rules $::env(FLOW_RCX) hold $models process corners, not one" }
puts "extraction rules with one process corner: $::env(FLOW_RCX)"
extract_parasitics -ext_model_file $::env(FLOW_RCX)
set parasitics $handoff/$flow_level.spef
write_spef $parasitics

# Check that each file holds the level
proc file_text {path} {
  if {![file exists $path] || [file size $path] == 0} { flow_fail "$path is missing or empty" }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
foreach path [list $netlist $powered] {
  set text [file_text $path]
  if {![regexp "(?n)^module $flow_level\\M" $text]} { flow_fail "$path has no module $flow_level" }
  puts "wrote $path"
}
if {![regexp {\.VDD\(} [file_text $powered]]} { flow_fail "$powered connects no VDD pin" }
if {[regexp {\.VDD\(} [file_text $netlist]]} { flow_fail "$netlist connects supply pins" }
set text [file_text $parasitics]
set nets [regexp -all -line {^\*D_NET } $text]
if {![regexp "\\*DESIGN \"$flow_level\"" $text] || !$nets} { flow_fail "$parasitics holds no nets of $flow_level" }
puts "wrote $parasitics: $nets nets"
