# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries: the slow corner first, the SRAMs last
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the modules' names on their cells for the counts by module
set keep_options [list -all -across]
if {$::env(SYNTH_FLAT_NAMES) ne ""} {
  lappend keep_options -as_named $::env(SYNTH_FLAT_NAMES)
}
set_keep_hierarchy {*}$keep_options

# Design
set rtl_options [list -top $top]
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
  lappend rtl_options -define $define
}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v

# Reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_cell_usage -flat > $out/synth_cells_flat.txt
report_self_check > $out/synth_self_check.txt
report_checks -path_count 20 > $out/synth_paths.txt
