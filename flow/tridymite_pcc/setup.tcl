# tridymite_pcc settings

# Outline
# Four lanes stand on the west, lane 0 at the north, 20 um in from the die's
# west, north and south edges and 20 um apart. The spine east of them is
# 340 um wide beyond a channel of 20 um, so the die is 20 + 1,210 + 20 + 340 um
# wide, and as tall as the lane stack and the two margins. Release 1.5 widened
# the spine from 320 um, because its estimator sends each lane's weight to
# that lane's correlator, and the north-to-south traffic past the southern
# SRAM ran one Metal2 or Metal4 track short on 16 edges in the narrower spine.
set lane_master pcc_lane
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_margin 20.16
set lane_gap 20.16
set spine_width 360.48
set core_margin 5.04
set lane_halo 2.0
# Along each lane's east edge no cell within lane_edge_clear and a density of
# lane_edge_density percent up to lane_edge_width
set lane_edge_clear 4.0
set lane_edge_width 20.0
set lane_edge_density 20

# Spine SRAMs: upright against the east core edge, each in the gap between
# the east pins of two neighbouring lanes, where the spine carries only
# through traffic. Every signal pin is on the SRAM's bottom edge, so R270
# turns it west into the spine's rows. The floorplan fails if a query of the
# placed pins finds them on another side.
set spine_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set spine_sram_orient R270
set spine_sram_instances {u_fusion.u_power_residual u_fusion.u_power_reference}
set spine_sram_gaps {{u_lane0 u_lane1} {u_lane2 u_lane3}}
set sram_halo 10.08

# Pins: lane samples west beside their lane, the reference north and APB
# south over the spine, clock, reset and test east at mid-height
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set lane_pin_pattern {lane%d_*}
set north_pins {ref_* clk_ref rst_ref_n}
set south_pins {apb_* pclk presetn}
set east_pins {clk_dsp rst_dsp_n scan_en test_mode scan_in* scan_out*}
set east_pin_span 400.0

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
# The first TopMetal1 strap falls in the 20 um margin west of the lanes, so
# that the rows of the port buffers there reach it.
set strap_offset 4.0
set top_strap_width 3.6
set top_strap_pitch 75.6
set top_strap_offset 30.0
set sram_strap_width 2.0
set sram_strap_pitch 18.9

# Spare clusters: a grid of about spare_pitch over the placed cells, each
# cluster at least spare_halo from a macro
set spare_pitch 200.0
set spare_halo 20.0
source [file join [file dirname [info script]] .. spares.tcl]

# Routing
set min_routing_layer Metal1
set max_routing_layer TopMetal2

# Placement
# The spine is routed close to its capacity, so its placement spreads cells
# evenly and more where the routes crowd.
set place_density 0.50
set place_options {-routability_driven}
set place_setup_margin 0.1
# Share of each slew and capacitance limit, in percent, that repair keeps in
# hand. Sign-off scales capacitance by 1.12 at the slow corner, which the
# estimates leave out.
set design_margin 20
set segment_bin 20.0

# Scan chains: clock port, chain input and chain output
set scan_chains {
  {clk_dsp scan_in[16] scan_out[16]}
  {clk_dsp scan_in[17] scan_out[17]}
  {clk_ref scan_in[18] scan_out[18]}
  {pclk scan_in[19] scan_out[19]}
}

# Inputs without an input delay: the resets are bounded by set_max_delay alone,
# and the shift enable, which sign-off holds by case analysis, is left untimed.
set untimed_inputs {rst_dsp_n rst_ref_n presetn scan_en}

source [file join [file dirname [info script]] segments.tcl]

# Clock trees and the repair behind them. Hold into the SRAMs needs a margin
# of 0.1 ns at this kit's fast corner.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_setup_margin 0.05
set hold_margin 0.1
# Hold repair judges wires by the extraction rules. The kit's fitted layer
# values put about a third more load on the long wires of the spine, which
# hold repair counted as delay on the port paths, while setup repair keeps
# that pessimism.
set hold_estimates_from_rules 1

# Routing: global route adjustments by layer, antenna repair and fill
# The spine is routed close to its capacity and the lanes' east pins draw
# many nets across the channel, so only Metal2, under the cells' pins, gives
# up a share of its tracks.
set route_adjustments {Metal2 0.1 Metal3-TopMetal2 0.0}
set route_setup_margin 0.0
set route_congestion_iterations 200
# Leftover router violations up to this many get their nets routed again
set reroute_limit 10
set block_edge_overflow 4
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set block_antenna_diodes 1
set sram_antenna_diodes 1
# Each spine SRAM's diodes beside its pins on the west edge, so that a diode
# guards the Metal2 at its pin and the leaf of the SRAM's clock tree runs to
# the pin alone (doc/floorplan.rst, section Skew from release 1.4 to release
# 1.5)
set sram_diodes_at_pin_side 1

# Lane clock gates, placed this far east of each lane's clk_lane pin, just
# beyond the thinned band along the lane's edge
set lane_gate_cell u_clock_reset.u_lane_gate%d.u_cell
set gate_offset 20.5
set enable_buffer_cell sg13g2_buf_2

# Trunk delay. The mean clk_dsp arrival at the lanes' port registers is held
# at 4.4 ns or more (5.1 ns less the 0.7 ns of skew that the neighbours may
# take), and no register may see more than 5.1 ns.
set arrival_floor 4.4
set arrival_margin 0.05
set arrival_window 0.2
set insertion_limit 5.1
set trunk_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set trunk_cells_max 16
set trunk_inset 20.0

# Skew within each domain across all lanes, and the slew at the lanes' clock
# pins, which the measurement holds to the specification's limits
set skew_limit 0.7
set clock_pin_slew_limit 0.15

# Clock crossings. Nets between a register of one domain and the registers of
# another are held to crossing_slew_limit at the slow corner, and the clock
# tree and route stages repeat those whose estimate breaks it.
set crossing_slew_limit 0.5
source [file join [file dirname [info script]] crossings.tcl]

