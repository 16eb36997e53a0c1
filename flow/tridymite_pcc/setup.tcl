# tridymite_pcc settings

# Outline
# Four lanes stand on the west, lane 0 at the north, 20 um in from the die's
# west, north and south edges and 20 um apart. The spine east of them is
# 250 um wide, so the die is 20 + 1,150 + 20 + 250 um wide, and as tall as the
# lane stack and the two margins.
set lane_master pcc_lane
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_margin 20.16
set lane_gap 20.16
set spine_width 270.24
set core_margin 5.04
set lane_halo 2.0

# Spine SRAMs: R90 against the east core edge opposite lanes 2 and 3, pins
# facing west; or, as the fallback, R0 side by side in a strip along the south
# edge below lane 3, which makes the die 180 um taller (make SPINE_SRAMS=strip).
set spine_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set spine_sram_instances {u_fusion.u_power_residual u_fusion.u_power_reference}
set spine_sram_lanes {u_lane2 u_lane3}
set spine_sram_place spine
if {[info exists ::env(FLOW_SPINE_SRAMS)]} {
  set spine_sram_place $::env(FLOW_SPINE_SRAMS)
}
set strip_height 180.18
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

# Routing
set min_routing_layer Metal1
set max_routing_layer TopMetal2

# Placement
set place_density 0.60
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
