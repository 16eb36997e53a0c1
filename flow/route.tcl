# Routing, antennas, fill and the final timing

source [file join [file dirname [info script]] lib.tcl]
source $flow_root/flow/$flow_level/setup.tcl

load_stage 5_1_shift_hold {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Diodes at the edges of the hardened blocks, whose abstract has no antenna values
if {$block_antenna_diodes} {
  protect_block_pins $antenna_diode
  detailed_placement
  global_connect
}

# Diodes beside the SRAMs' inputs where the level asks for them. Sign-off's
# antenna check found Metal2 ratios up to 247 against 200 at the top's power
# SRAMs' address pins, which the router's own check passed.
if {[info exists sram_antenna_diodes] && $sram_antenna_diodes} {
  protect_sram_pins $antenna_diode $sram_diodes_at_pin_side
  detailed_placement
  global_connect
}

# Global route, with each level's share of the layers' tracks held back
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
# Global routing must leave no overflow; the router keeps writing congestion
# to the report of the first call, also in its incremental updates. The one
# exception is a routing cell that lies partly over a hardened block at its
# pins: the block's abstract takes most of that cell's tracks, so a track or
# two over there is counted against wires that reach the pins through the
# free part. Such cells may hold block_edge_overflow tracks in all; each is
# printed, and detailed routing must still end clean.
set congestion $flow_dir/reports/6_congestion.rpt
proc require_no_overflow {step} {
  set edge 0
  set inside {}
  set elsewhere {}
  if {[file exists $::congestion]} {
    set file [open $::congestion]
    set text [read $file]
    close $file
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set blocks [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] isBlock] && ![string match RM_* [[$inst getMaster] getName]] ? [$inst getBBox] : [continue]}
    }]
    foreach {- over x0 y0 x1 y1} [regexp -all -inline {congestion:(\d+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      set at_block 0
      foreach box $blocks {
        set bx0 [expr {double([$box xMin]) / $units}]
        set bx1 [expr {double([$box xMax]) / $units}]
        set by0 [expr {double([$box yMin]) / $units}]
        set by1 [expr {double([$box yMax]) / $units}]
        if {$x0 < $bx1 && $x1 > $bx1 || $x0 < $bx0 && $x1 > $bx0} {
          if {$y0 < $by1 && $y1 > $by0} { set at_block 1 }
        }
      }
      if {$at_block} {
        incr edge $over
        lappend inside "$over at ($x0, $y0)"
      } else {
        lappend elsewhere "$over at ($x0, $y0)"
      }
    }
    if {[string length [string trim $text]] && ![llength $inside] && ![llength $elsewhere]} {
      flow_fail "unread congestion report $::congestion"
    }
  }
  if {[llength $elsewhere] || $edge > $::block_edge_overflow} {
    flow_fail "global routing left overflow after $step: [llength $elsewhere] cells away from block edges, $edge tracks at them; see $::congestion"
  }
  if {$edge} {
    puts "global route overflow after $step: $edge tracks in cells straddling a block edge, [join $inside {, }]; none elsewhere"
  } else {
    puts "global route overflow after $step: 0"
  }
}
file delete -force $congestion
global_route -verbose -congestion_iterations $route_congestion_iterations -congestion_report_file $congestion
require_no_overflow "the first route"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Nets that the level repeats itself, judged on the global routes
if {[llength [info procs repeat_level_nets]]} {
  repeat_level_nets
  estimate_parasitics -global_routing
}

# Repair on the global routes, then route again in full and repair antennas
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_hold -global_routing
detailed_placement
file delete -force $congestion
global_route -verbose -congestion_iterations $route_congestion_iterations -guide_file $flow_dir/6_route.guide
require_no_overflow "repair"
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
require_no_overflow "antenna repair"

# Detailed route; a route that leaves violations stops the flow
detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Route again the nets of a few leftover violations. Each cell that the
# report names gets two sites of padding and is legalized again, so that its
# pins get room, and the wires of every net on a moved cell and of every net
# named are taken out first. The router's own rounds keep the wires and the
# cells around a knot, which can hold it closed.
set reroute_round 0
while {$violations > 0 && $violations <= $reroute_limit && $reroute_round < 2} {
  incr reroute_round
  set block [ord::get_db_block]
  set nets [dict create]
  set named {}
  set report [open $flow_dir/reports/6_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [lrange $line 1 end] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst ne "NULL"} { lappend named $inst }
      }
    }
  }
  close $report

  # Room for the named cells
  set places [dict create]
  foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
  foreach inst $named {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set_placement_padding -instances [get_cells [$inst getName]] -left 2 -right 2
    }
  }
  detailed_placement
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} { lappend moved $inst }
  }
  foreach inst [concat $named $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  puts "reroute round $reroute_round: [llength $named] cells named, [llength $moved] cells moved"
  if {[dict size $nets] == 0} {
    flow_fail "detailed routing left $violations violations on no net that the report names"
  }
  foreach {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "reroute round $reroute_round: [dict size $nets] nets of $violations violations: [dict keys $nets]"
  detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations after reroute round $reroute_round: $violations"
}
if {$violations} { flow_fail "detailed routing left $violations violations" }

# Antennas again after a reroute round, whose full route lays new wires
set antenna_round 0
while {$reroute_round > 0 && $antenna_round < 2} {
  set antennas [check_antennas]
  if {$antennas == 0} break
  incr antenna_round
  puts "antenna round $antenna_round after rerouting: $antennas nets"
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations after antenna round $antenna_round: $violations"
  if {$violations} { flow_fail "detailed routing left $violations violations after antenna repair" }
}

# Fill cells alone: decap cells break Metal1 spacing on this kit
filler_placement $fill_cells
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
report_clock_latency -include_internal_latency > $flow_dir/reports/6_final_clocks.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_utilization $flow_dir/reports/6_final_utilization.txt
check_constrained $flow_dir/reports/6_final_constraints.txt $untimed_inputs

save_stage 6_final 1
