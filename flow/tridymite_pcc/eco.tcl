# tridymite_pcc release 1.1 ECO on the released routed top

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_root/flow/$flow_level/setup.tcl
source $flow_root/flow/$flow_level/eco_setup.tcl
source $flow_root/flow/eco.tcl

# Released database, with both corners for repair
read_db $::env(ECO_START)
define_corners slow fast
foreach corner {slow fast} {
  read_libraries $corner $corner
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
set start_cells [llength [[ord::get_db_block] getInsts]]

# Chain report of the released top, and the ECO's
set ::eco_chains_in [file dirname $::env(ECO_START)]/reports/scan_chains.txt
set ::eco_chains_out $flow_dir/reports/scan_chains.txt

# Open the routes for edits, then copy the cones of the resynthesized netlist
global_route -start_incremental
source $::env(ECO_CONES)
eco_registers $eco_registers $eco_boundary
eco_cones $eco_cells $eco_registers
global_connect

# Place the new cells beside their fan-in, every start cell locked, and
# repair the new nets
eco_place_repair $design_margin $eco_setup_margin $hold_margin $eco_neighbours $eco_clock_drivers $eco_fanout

# Route the changed nets again from scratch
set rerouted 0
foreach name [dict keys $::eco_touched] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "rerouted $rerouted nets"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Detailed route; a route that leaves violations stops the ECO
detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} { flow_fail "detailed routing left $violations violations" }

# Fill the gaps again, then check supplies and antennas
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement -verbose
check_supplies
set antennas [check_antennas -report_file $flow_dir/reports/6_antennas.rpt]
puts "antenna violations: $antennas"
if {$antennas} { flow_fail "$antennas nets break the antenna rules" }

# Final timing on extracted wires, both corners
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)
set timing $flow_dir/reports/6_final_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $timing
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_worst_slack -max
report_worst_slack -min
set final_cells [llength [[ord::get_db_block] getInsts]]
puts "cells: $start_cells at the start, $final_cells after the ECO"

save_stage 6_final 1
