# Timing view of one mode at one corner

source [file join [file dirname [info script]] lib.tcl]

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set out_dir $::env(FLOW_VIEW_DIR)
file mkdir $out_dir/work

# One corner a session, so that the fast view keeps its own clock-to-output.
# At the top the lanes come in as their view of both modes at this corner.
read_db $flow_dir/6_final.odb
read_libraries $corner

# Copy the mode's constraints without set_driving_cell, because the timing
# model would count the driver into every arc
set original [open $flow_root/constraints/${flow_level}_$mode.sdc]
set text [read $original]
close $original
set drivers [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {!$drivers} { flow_fail "no set_driving_cell line found to remove" }
set copy $out_dir/work/${flow_level}_${mode}_view.sdc
set file [open $copy w]
puts $file $text
close $file
puts "removed $drivers set_driving_cell lines into $copy"

# Time the routed wires with propagated clocks on this corner's parasitics.
# Functional mode leaves scan_en free as the flow's views do.
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::flow_scan_free 1
}
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $flow_dir/parasitics/${flow_level}_$corner.spef

# Bound the slew at every pin as the flow's lane views do
set_max_transition 1.5 [current_design]

# Write the view and check that it holds the level
set liberty $out_dir/${flow_level}_${mode}_$corner.lib
write_timing_model -library_name ${flow_level}_${mode}_$corner $liberty
if {![file exists $liberty] || [file size $liberty] == 0} { flow_fail "$liberty is missing or empty" }
set file [open $liberty]
set written [read $file]
close $file
if {![regexp "cell \\(\"?$flow_level\"?\\)" $written]} { flow_fail "$liberty does not describe $flow_level" }
puts "wrote $liberty"
