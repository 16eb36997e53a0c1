# pcc_lane settings

# Outline
# The outline is fixed, so that the top, its pins and its views keep the lane
# they were built against, and derived from the measured routed area of
# release 1.5's netlist with its spares (doc/floorplan.rst): 294 rows of core. The
# routed lane is held within one point of 52% of its core.
set lane_width 1210.08
set lane_height 1126.44
set target_utilization 0.52
# The routed lane is held within this many points of the target
set utilization_tolerance 1.0
set core_margin_x 7.68
set core_margin_y 7.56

# SRAMs, found by master, against the north and south core edges at the east end
set window_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set snapshot_sram RM_IHPSG13_1P_512x32_c2_bm_bist
# Rows stay this far from an SRAM: 20 um beside it, 30 um on its pin side.
set sram_halo_x 20.16
set sram_halo_y 30.24

# Pins, in the band between the SRAMs' pin-side halos
set pin_layers {Metal3 Metal5}
set west_pins {in_* out_*}

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 18.9

# Spare clusters: a grid of about spare_pitch over the placed cells, each
# cluster at least spare_halo from a macro
set spare_pitch 200.0
set spare_halo 20.0
source [file join [file dirname [info script]] .. spares.tcl]

# Routing
set min_routing_layer Metal1
set max_routing_layer TopMetal1

# Placement
set place_density 0.60
# Routability-driven, because the rotator's shared sine table gathers many
# pins into a small area; without it one Metal2 edge over the table stayed
# one track short after global routing.
set place_options {-routability_driven}
set place_setup_margin 0.1
# Share of each slew and capacitance limit, in percent, that repair keeps in hand
set design_margin 10

# Scan chains: clock port, chain input and chain output
set scan_chains {
  {clk_lane scan_in[0] scan_out[0]}
  {clk_lane scan_in[1] scan_out[1]}
  {clk_lane scan_in[2] scan_out[2]}
  {clk_ref scan_in[3] scan_out[3]}
}

# Inputs without an input delay: the reset is bounded by set_max_delay alone,
# and the shift enable, which sign-off holds by case analysis, is left untimed.
set untimed_inputs {rst_lane_n scan_en}

# Clock trees and the repair behind them. Hold into the SRAMs needs a margin
# of 0.1 ns at this kit's fast corner.
set cts_cluster_size 8
# The lane's share of the clk_dsp insertion, from its clk_lane pin
set lane_share_limit 3.0
set cts_max_skew 0.15
set cts_setup_margin 0.05
set hold_margin 0.1

# Read register of the window SRAM: placed under the macro's read data pins,
# and clocked late against the macro's clock pin through one delay cell, so
# that the SRAM's 6.9 ns read at the slow corner keeps some of the next
# stage's slack
set read_register_pattern u_refwin.u_window.rd_data*
set read_data_pins B_DOUT
set read_register_delay_cell sg13g2_buf_2
# Buffer between the tree and each SRAM clock pin, or none
set sram_clock_buffer ""

# Routing: global route adjustments by layer, antenna repair and fill
# Metal2 keeps 60% for pin access. At 65% one gcell edge in the LMS products,
# which repair at the fast grade fills with rebuffers, overflowed after the
# route stage's repair although the router reported free tracks there.
set route_adjustments {Metal2 0.6 Metal3 0.5 Metal4-TopMetal1 0.15}
set route_setup_margin 0.0
set route_congestion_iterations 200
# Leftover router violations up to this many get their nets routed again
set reroute_limit 10
set block_edge_overflow 0
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set block_antenna_diodes 0

# Put each bit of the read register under its data pin, two rows below the
# macro's pin-side halo, before repair and legalisation
proc place_level_registers {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set macro [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::window_sram ? $inst : [continue]}
  }] 0]
  if {$macro eq ""} { flow_fail "no $::window_sram in the lane" }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set placed 0
  foreach register [get_cells $::read_register_pattern] {
    set inst [$block findInst [get_full_name $register]]
    if {![regexp {\[(\d+)\]} [get_full_name $register] -> bit]} { flow_fail "no bit in [get_full_name $register]" }
    set pin [$macro findITerm "$::read_data_pins\[$bit\]"]
    if {$pin eq "NULL"} { flow_fail "no pin $::read_data_pins\[$bit\] on the window SRAM" }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$macro getBBox] yMin] - round($::sram_halo_y * $units) - 2 * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
  }
  puts "read register: $placed bits under their data pins"
}

# Long-window derivative: the two-port 1024x32 window SRAM, 165.6 um taller,
# in an outline derived for it (doc/floorplan.rst, section Outline of the
# long-window derivative), and each SRAM clock pin behind one buffer, which
# with the top's diodes at the pin side holds the clk_dsp skew (section Skew
# from release 1.4 to release 1.5)
if {[info exists ::env(FLOW_PRODUCT)] && $::env(FLOW_PRODUCT) eq "long"} {
  set lane_width 1299.36
  set lane_height 1213.38
  set window_sram RM_IHPSG13_2P_1024x32_c2_bm_bist
  set sram_clock_buffer sg13g2_buf_1
}
