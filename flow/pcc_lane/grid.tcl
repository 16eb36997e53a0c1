# pcc_lane power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps, which are the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells [list $window_sram $snapshot_sram] -halo {0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# No supply via below Metal4 inside an SRAM, where only its own pins are
foreach inst [concat [instances_of $window_sram] [instances_of $snapshot_sram]] {
  set vias [grid_vias_under $inst Metal4]
  if {$vias} { flow_fail "$vias supply vias below Metal4 inside [$inst getName]" }
}
