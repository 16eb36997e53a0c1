# tridymite_pcc power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine: Metal1 rails and TopMetal1 straps; TopMetal2 straps over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Lanes: their TopMetal1 supply pins joined from TopMetal2
define_pdn_grid -name lanes -macro -cells $lane_master -halo {0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Spine SRAMs, each with straps of its own across its Metal4 supply pins.
# Upright the pins run east to west, so TopMetal1 crosses them at the lane's
# SRAM pitch, twice or more over the VDD! band at the pin edge.
define_pdn_grid -name srams -macro -cells $spine_sram -halo {0 0}
add_pdn_stripe -grid srams -layer TopMetal1 -width $strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}

pdngen

# No supply via below Metal4 inside a macro, where only its own pins are
foreach inst [concat [instances_of $spine_sram] [instances_of $lane_master]] {
  set vias [grid_vias_under $inst Metal4]
  if {$vias} { flow_fail "$vias supply vias below Metal4 inside [$inst getName]" }
}
