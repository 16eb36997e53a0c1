# Abstract and timing view of a block at one corner

source [file join [file dirname [info script]] lib.tcl]

set corner $::env(FLOW_CORNER)
read_db $flow_dir/4_place.odb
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
read_sdc $copy
source $::env(FLOW_RC)
estimate_parasitics -placement

write_timing_model -library_name ${flow_level}_$corner $flow_dir/abstract/${flow_level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/abstract/$flow_level.lef
}
