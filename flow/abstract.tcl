# Abstract and timing view of the routed block at one corner

source [file join [file dirname [info script]] lib.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(FLOW_CORNER)
read_db $flow_dir/6_final.odb
read_libraries $corner
file mkdir $flow_dir/abstract

# The view's arcs must not carry the driving cell of the block's own
# constraints, so a copy without set_driving_cell is read.
set original [open $flow_root/constraints/${flow_level}_func.sdc]
set text [read $original]
close $original
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy $flow_dir/abstract/${flow_level}_view.sdc
set file [open $copy w]
puts $file $text
close $file

# Propagated clocks on the parasitics of this corner, as sign-off extracts
# them, so that the view carries the lane's own clock insertion
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $flow_dir/parasitics/${flow_level}_$corner.spef

# Bound the slew at every pin of the view. The model writer times each input
# with every other input at its slew limit, and at the kit's 2.5 ns the side
# inputs of shared gates (in_valid beside in_data, the cfg_main_tap decode)
# made those setup arcs up to 7 ps pessimistic. The bound becomes the slew
# limit at each lane pin, which the top's repair then holds.
set view_max_transition 1.5
set_max_transition $view_max_transition [current_design]

write_timing_model -library_name ${flow_level}_$corner $flow_dir/abstract/${flow_level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/abstract/$flow_level.lef
}
