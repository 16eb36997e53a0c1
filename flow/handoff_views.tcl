# Hand-off abstract and timing view at one corner

source [file join [file dirname [info script]] lib.tcl]

set corner $::env(FLOW_CORNER)
set handoff $::env(FLOW_HANDOFF)
file mkdir $handoff/work

# Load this corner's libraries alone. With several corners in one session,
# every view would take the slow corner's clock-to-output. At the top, the
# lanes come in as their own view of the same corner.
read_db $flow_dir/6_final.odb
read_libraries $corner

# Copy the functional constraints without set_driving_cell, because the timing
# model would count the clock port's driver into every arc
set original [open $flow_root/constraints/${flow_level}_func.sdc]
set text [read $original]
close $original
set drivers [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {!$drivers} { flow_fail "no set_driving_cell line found to remove" }
set copy $handoff/work/${flow_level}_view.sdc
set file [open $copy w]
puts $file $text
close $file
puts "removed $drivers set_driving_cell lines into $copy"

# Time the routed wires with propagated clocks on the level's parasitics of
# this corner, so that the view carries the level's own insertion delay
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $flow_dir/parasitics/${flow_level}_$corner.spef

# Write the timing view, and the abstract once
set liberty $handoff/${flow_level}_$corner.lib
write_timing_model -library_name ${flow_level}_$corner $liberty
set written [list $liberty]
if {$corner eq "slow"} {
  set lef $handoff/$flow_level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  lappend written $lef
}

# Check that each file holds the level
foreach path $written {
  if {![file exists $path] || [file size $path] == 0} { flow_fail "$path is missing or empty" }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "cell \\(\"?$flow_level\"?\\)|MACRO $flow_level\\s" $text]} {
    flow_fail "$path does not describe $flow_level"
  }
  puts "wrote $path"
}
