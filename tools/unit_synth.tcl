# Synthesis of one unit for its equivalence proof

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries and cells as the lane's synthesis takes them
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit alone, at the clock of the layout grade
read_rtl -top $top {*}$::env(SYNTH_FILES)
synthesize -period $::env(SYNTH_PERIOD) -stages $out/stages
write_netlist -flat -paths $out/$top.v
report_results > $out/synth_results.txt
