# Parasitics of a routed level at each corner

set level $::env(FLOW_LEVEL)
set flow_dir $::env(FLOW_DIR)
set out $flow_dir/parasitics
file mkdir $out
set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Read the routed level from its DEF, so that every cut keeps the technology
# LEF's resistance whatever the flow's wire settings wrote into the database
foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_SRAM_LEF)] {
  read_lef $lef
}
if {$level eq "tridymite_pcc"} {
  read_lef $::env(FLOW_LANE_VIEWS)/pcc_lane.lef
}
read_def $flow_dir/6_final.def

# Extract once with the kit's rules at nominal
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_RCX)
set nominal $out/${level}_nominal.spef
write_spef $nominal

# Scale the capacitance unit for each corner, as sign-off does, and leave
# resistance at nominal
set file [open $nominal]
set text [read $file]
close $file
foreach {corner factor} $::env(FLOW_CAP_SCALE) {
  set scaled $text
  if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled] != 1} {
    fail "no '*C_UNIT 1 PF' line in $nominal"
  }
  set path $out/${level}_$corner.spef
  set file [open $path w]
  puts -nonewline $file $scaled
  close $file
  puts "wrote $path with capacitance scaled by $factor"
}
