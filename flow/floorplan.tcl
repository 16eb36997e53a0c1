# Floorplan stage

source [file join [file dirname [info script]] lib.tcl]
source $flow_root/flow/scan.tcl
source $flow_root/flow/$flow_level/setup.tcl

# Netlist and constraints
read_views slow
read_verilog $::env(FLOW_NETLIST)
link_design $flow_level
read_constraints

# Outline, tracks, macros, rows and pins
source $flow_root/flow/$flow_level/floorplan.tcl

# Scan flops go in before the grid
swap_scan_flops

# Power grid
source $flow_root/flow/$flow_level/grid.tcl

# Checks
check_macros
check_supplies -floorplanning
report_utilization $flow_dir/reports/2_floorplan_utilization.txt

save_stage 2_floorplan
