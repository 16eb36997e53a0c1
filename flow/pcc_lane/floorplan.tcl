# pcc_lane floorplan

# Fixed outline, a whole number of rows high
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [site_size] site_width row_height
set core_width [expr {$lane_width - 2 * $core_margin_x}]
set core_height [expr {$lane_height - 2 * $core_margin_y}]
set rows [expr {$core_height / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
  flow_fail [format "core height %.2f um is not a whole number of %.2f um rows" $core_height $row_height]
}
set die_height $lane_height

# Utilization of the synthesized cells and SRAMs, before repair and the tree
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts [format "lane %.2f x %.2f um, core %.2f x %.2f um, synthesized cells and SRAMs %.0f um2 (%.1f%% of the core)" \
  $lane_width $lane_height $core_width $core_height $cell_area [expr {100.0 * $cell_area / $core_width / $core_height}]]

# The SRAMs and their halos need room for a datapath band of at least 200 um
set window_inst [instances_of $window_sram]
set snapshot_inst [instances_of $snapshot_sram]
if {[llength $window_inst] != 1 || [llength $snapshot_inst] != 1} {
  flow_fail "expected one $window_sram and one $snapshot_sram"
}
set window_height [expr {double([[$window_inst getMaster] getHeight]) / $units}]
set snapshot_height [expr {double([[$snapshot_inst getMaster] getHeight]) / $units}]
set least_height [expr {$window_height + $snapshot_height + 2 * $sram_halo_y + 200.0}]
if {$core_height < $least_height} {
  flow_fail [format "core height %.1f um leaves no datapath band between the SRAMs, %.1f um needed" $core_height $least_height]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $lane_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$lane_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks on the cells' grid
source $flow_root/flow/tracks.tcl

# SRAMs against the east end of the north and south core edges, pins facing the datapath
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

set window_width [expr {double([[$window_inst getMaster] getWidth]) / $units}]
set window_x [snap_down [expr {$core_right - $window_width}] $core_left $site_width]
set window_y [snap_down [expr {$core_top - $window_height}] $core_bottom $row_height]
place_macro -macro_name [$window_inst getName] -location [list $window_x $window_y] -orientation R0 -exact

set snapshot_width [expr {double([[$snapshot_inst getMaster] getWidth]) / $units}]
set snapshot_x [snap_down [expr {$core_right - $snapshot_width}] $core_left $site_width]
place_macro -macro_name [$snapshot_inst getName] -location [list $snapshot_x $core_bottom] -orientation MX -exact

foreach inst [list $window_inst $snapshot_inst] want {south north} {
  $inst setPlacementStatus LOCKED
  set side [signal_pin_side $inst]
  if {$side ne $want} {
    flow_fail "[$inst getName] has its signal pins on its $side side, not $want towards the datapath"
  }
}

# Keep rows and the global placement out of the SRAM halos. The kit has no
# well-tap or end-cap cells, so the rows are only cut.
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
foreach inst [list $window_inst $snapshot_inst] {
  if {[rows_under $inst]} { flow_fail "rows remain under [$inst getName]" }
}
foreach inst [list $window_inst $snapshot_inst] {
  set box [$inst getBBox]
  set halo_x [expr {round($sram_halo_x * $units)}]
  set halo_y [expr {round($sram_halo_y * $units)}]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo_x)}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {min([$core yMax], [$box yMax] + $halo_y)}]
}

# Pins in the band between the halos
set band_low [expr {$core_bottom + $snapshot_height + $sram_halo_y}]
set band_high [expr {$window_y - $sram_halo_y}]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set on_west 0
  foreach pattern $west_pins {
    if {[string match $pattern $name]} { set on_west 1 }
  }
  if {$on_west} { lappend west $name } else { lappend east $name }
}
set_io_pin_constraint -pin_names $west -region left:[format %.2f $band_low]-[format %.2f $band_high]
set_io_pin_constraint -pin_names $east -region right:[format %.2f $band_low]-[format %.2f $band_high]
place_pins -hor_layers $pin_layers -ver_layers Metal2
