# pcc_lane settings

# Outline
# The width is fixed by the top's floorplan. The core height follows from the
# synthesized cell area: cells grow by the factor below through repair and the
# clock tree, the SRAMs add 230,370 um2, and the whole fills 52% of the core.
# Measure the growth on the placed lane and update it here.
set lane_width 1150.08
set cell_growth 1.2
set macro_area 230370.0
set target_utilization 0.52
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

# Routing
set min_routing_layer Metal1
set max_routing_layer TopMetal1

# Placement
set place_density 0.60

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
