# Hand-off netlists

source [file join [file dirname [info script]] lib.tcl]

set handoff $::env(FLOW_HANDOFF)
read_db $flow_dir/6_final.odb

# Write the netlist without and with the supply pins
set netlist $handoff/$flow_level.v
set powered $handoff/${flow_level}_power.v
write_verilog $netlist
write_verilog -include_pwr_gnd $powered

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
