# tridymite_pcc clock trees

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [site_size] site_width row_height
set core [$block getCoreArea]

# Each lane's clock gate beside the lane's clk_lane pin, in the channel rows
# east of the lane, so that the gated net is a few microns long
foreach lane $lane_instances index {0 1 2 3} {
  set gate [$block findInst [format $lane_gate_cell $index]]
  if {$gate eq "NULL"} { flow_fail "no clock gate [format $lane_gate_cell $index]" }
  set pin [[$block findInst $lane] findITerm clk_lane]
  set lane_box [[$block findInst $lane] getBBox]
  set pin_box [$pin getBBox]
  set x [expr {double([$lane_box xMax]) / $units + $gate_offset}]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $units}]
  set x [snap_down $x [expr {double([$core xMin]) / $units}] $site_width]
  set y [snap_down $y [expr {double([$core yMin]) / $units}] $row_height]
  $gate setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $gate setPlacementStatus PLACED

  # A buffer a row below each gate drives its enable. Repair leaves the nets
  # of the kept gate cell alone, and the lane controllers sit mid-spine, so
  # the far gates' enables came out over the slow corner's slew limit.
  set enable_net [[$gate findITerm GATE] getNet]
  if {$enable_net eq "NULL"} { flow_fail "no enable net at [$gate getName]" }
  set below [snap_down [expr {$y - $row_height}] [expr {double([$core yMin]) / $units}] $row_height]
  insert_buffer -buffer_cell $enable_buffer_cell -net [$enable_net getName] -location [list $x $below] \
    -buffer_name lane_enable_buffer -net_name lane_enable_net
}
detailed_placement
foreach index {0 1 2 3} {
  set gate [$block findInst [format $lane_gate_cell $index]]
  $gate setPlacementStatus LOCKED
  lassign [$gate getLocation] x y
  set pin [[[$block findInst [lindex $lane_instances $index]] findITerm clk_lane] getBBox]
  set distance [expr {(abs($x - [$pin xMax]) + abs($y - [$pin yMin])) / double($units)}]
  puts [format "lane %d clock gate at %.2f %.2f um, %.1f um from the clk_lane pin" $index \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $distance]
}

# Trees of clk_dsp from its pin at mid-height, of clk_ref from the north end
# and of pclk from the south. The lanes' timing views give their own insertion
# at their clk_lane pins, which the tree balances the spine's flops against.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_gate_clones

# Mean clk_dsp arrival at the lanes' registers, gate and lane tree included,
# as the slow corner's early and late latency through each gated clock
proc lane_arrival {} {
  set total 0.0
  set highest 0.0
  foreach index {0 1 2 3} {
    set text [with_output_to_variable report [list report_clock_latency -include_internal_latency -clock clk_lane$index -scenes slow -digits 4]]
    if {![regexp -line {^\s*(\S+)\s+(\S+)\s+latency\s*$} $report -> early late]} {
      flow_fail "no latency of clk_lane$index in: $report"
    }
    set total [expr {$total + ($early + $late) / 2}]
    set highest [expr {max($highest, $late)}]
  }
  return [list [expr {$total / 4}] $highest]
}

# Delay on the trunk, ahead of every tap, until the mean arrival at the lanes'
# registers reaches the floor that the neighbours' trees are balanced to. It is
# common to every lane and to the spine, so it adds no skew.
set port [[$block findBTerm clk_dsp] getNet]
set pin_box [[$block findBTerm clk_dsp] getBBox]
set trunk_x [expr {double([$pin_box xMin]) / $units - $trunk_inset}]
set trunk_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $units}]
set added 0
lassign [lane_arrival] mean highest
puts [format "mean arrival at the lanes' registers %.3f ns, latest %.3f ns, before the trunk delay" $mean $highest]
# Large delay cells first, smaller ones to finish inside the window
foreach cell $trunk_cells {
  while {$mean < $arrival_floor + $arrival_margin} {
    if {$added >= $trunk_cells_max} { flow_fail "the trunk needs more than $trunk_cells_max delay cells" }
    begin_trial
    set inst [insert_buffer -buffer_cell $cell -net [$port getName] -location [list $trunk_x $trunk_y] \
      -buffer_name clock_trunk_delay -net_name clock_trunk_net]
    estimate_parasitics -placement
    lassign [lane_arrival] next_mean next_highest
    if {$next_mean > $arrival_floor + $arrival_window} {
      end_trial -undo
      estimate_parasitics -placement
      break
    }
    end_trial -keep
    set_dont_touch $inst
    set mean $next_mean
    set highest $next_highest
    incr added
    puts [format "trunk delay cell %d (%s): mean arrival %.3f ns, latest %.3f ns" $added $cell $mean $highest]
  }
}
if {$mean < $arrival_floor} {
  flow_fail [format "mean clk_dsp arrival at the lanes' registers %.3f ns stays below %.1f ns" $mean $arrival_floor]
}
if {$highest > $insertion_limit} {
  flow_fail [format "latest clk_dsp arrival at a lane register %.3f ns exceeds %.1f ns" $highest $insertion_limit]
}
detailed_placement
report_clock_latency -include_internal_latency -scenes slow
