# Global placement and scan stitching

source [file join [file dirname [info script]] lib.tcl]
source $flow_root/flow/scan.tcl
source $flow_root/flow/$flow_level/setup.tcl

load_stage 2_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# First placement, by wire length and timing
global_placement -timing_driven {*}$place_options -density $place_density

# Chains by location, then the placement again with the scan nets in
stitch_scan_chains $scan_chains
global_placement -incremental -timing_driven {*}$place_options -density $place_density

# Checks. Cells are not yet in rows, so only the grid's own shapes are traced.
global_connect
check_constrained $flow_dir/reports/3_place_global_constraints.txt $untimed_inputs
check_supplies -floorplanning
report_utilization $flow_dir/reports/3_place_global_utilization.txt
# Spine segments, at a level that defines them
if {[info procs report_level_placement] ne ""} {
  report_level_placement $flow_dir/reports/3_place_global_segments.txt
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/reports/3_place_global_timing.txt
report_worst_slack -max
report_tns

save_stage 3_place_global 1
