# tridymite_pcc floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [site_size] site_width row_height

# Outline from the lane's abstract
set lanes [instances_of $lane_master]
if {[llength $lanes] != [llength $lane_instances]} {
  flow_fail "expected [llength $lane_instances] instances of $lane_master, found [llength $lanes]"
}
set lane_width [expr {double([[[lindex $lanes 0] getMaster] getWidth]) / $units}]
set lane_height [expr {double([[[lindex $lanes 0] getMaster] getHeight]) / $units}]
set lane_count [llength $lane_instances]
# Sums of whole sites and rows are rounded to a thousandth first, so that the
# error of floating point does not add a site or a row
set die_width [expr {ceil(round(($lane_margin + $lane_width + $spine_width) / $site_width * 1000) / 1000.0) * $site_width}]
set die_height [expr {$lane_count * $lane_height + ($lane_count - 1) * $lane_gap + 2 * $lane_margin}]
set die_height [expr {ceil(round($die_height / $row_height * 1000) / 1000.0) * $row_height}]
puts [format "die %.2f x %.2f um, lane %.2f x %.2f um" $die_width $die_height $lane_width $lane_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $flow_root/flow/tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# Lanes stacked on the west, lane 0 at the north
set lane_x [snap_down $lane_margin $core_left $site_width]
set lane_top [expr {$die_height - $lane_margin}]
set index 0
foreach name $lane_instances {
  set lane_y [snap_down [expr {$lane_top - ($index + 1) * $lane_height - $index * $lane_gap}] $core_bottom $row_height]
  place_macro -macro_name $name -location [list $lane_x $lane_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
  dict set lane_band $name [list $lane_y [expr {$lane_y + $lane_height}]]
  incr index
}
set spine_left [expr {$lane_x + $lane_width}]

# Spine SRAMs
set srams [instances_of $spine_sram]
if {[llength $srams] != [llength $spine_sram_instances]} {
  flow_fail "expected [llength $spine_sram_instances] instances of $spine_sram"
}
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $units}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $units}]
# Span of the lane's east pins, which face the spine
set east_pin_low Inf
set east_pin_high -Inf
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[string match {in_*} [$mterm getName]] || [string match {out_*} [$mterm getName]]} continue
  set box [$mterm getBBox]
  set east_pin_low [expr {min($east_pin_low, double([$box yMin]) / $units)}]
  set east_pin_high [expr {max($east_pin_high, double([$box yMax]) / $units)}]
}
foreach name $spine_sram_instances gap $spine_sram_gaps {
  set inst [lindex [lmap sram $srams {expr {[string match $name.* [$sram getName]] ? $sram : [continue]}}] 0]
  if {$inst eq ""} { flow_fail "no $spine_sram under $name" }
  # Upright against the east core edge, sram_height wide, either flush with
  # the north or south core edge, or centred between the east pins of the
  # lane to the north and those of the lane to the south
  switch -- $gap {
    north { set y [expr {$core_top - $sram_width}] }
    south { set y $core_bottom }
    default {
      lassign $gap north south
      set gap_high [expr {[lindex [dict get $lane_band $north] 0] + $east_pin_low - $sram_halo}]
      set gap_low [expr {[lindex [dict get $lane_band $south] 0] + $east_pin_high + $sram_halo}]
      if {$gap_high - $gap_low < $sram_width} {
        flow_fail [format "%s needs %.2f um between the pins of %s and %s, which leave %.2f um" \
          $name $sram_width $north $south [expr {$gap_high - $gap_low}]]
      }
      set y [expr {($gap_low + $gap_high - $sram_width) / 2}]
    }
  }
  set y [snap_down $y $core_bottom $row_height]
  set x [snap_down [expr {$core_right - $sram_height}] $core_left $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $spine_sram_orient -exact
  set side [signal_pin_side $inst]
  if {$side ne "west"} {
    flow_fail "[$inst getName] has its signal pins on its $side side, not west towards the logic"
  }
  $inst setPlacementStatus LOCKED
}

# Rows stop close to the lanes, so that port buffers and repeaters have room
# in the margin and the channels; the SRAMs keep a wider halo of blockages.
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo
foreach inst [concat $lanes $srams] {
  if {[rows_under $inst]} { flow_fail "rows remain under [$inst getName]" }
}
foreach inst $srams {
  set box [$inst getBBox]
  set halo [expr {round($sram_halo * $units)}]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# No cell right against each lane's east edge and few beyond it, where the
# global routes into the lane's pins need the tracks of the channel. The
# first routing cells there lie half over the lane and have few tracks.
foreach inst $lanes {
  set box [$inst getBBox]
  set x [expr {double([$box xMax]) / $units}]
  set low [expr {double([$box yMin]) / $units}]
  set high [expr {double([$box yMax]) / $units}]
  create_blockage -region [list $x $low [expr {$x + $lane_edge_clear}] $high]
  create_blockage -region [list [expr {$x + $lane_edge_clear}] $low [expr {$x + $lane_edge_width}] $high] -max_density $lane_edge_density
}

# The channels between lanes take repeaters and port buffers. The spine's
# logic stays out of them, because its wires would crowd the routing cells at
# the lanes' corners, which the lanes' blockages leave with few tracks.
set previous ""
foreach name $lane_instances {
  set box [[$block findInst $name] getBBox]
  if {$previous ne ""} {
    set channel_low [expr {double([$box yMax]) / $units}]
    set channel_high [expr {double([[[$block findInst $previous] getBBox] yMin]) / $units}]
    create_blockage -region [list $core_left $channel_low [expr {$spine_left + $lane_edge_width}] $channel_high] \
      -max_density $lane_edge_density
  }
  set previous $name
}

# Each lane's sample ports face the span of its west pins
set pin_low Inf
set pin_high -Inf
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {![string match {in_*} [$mterm getName]] && ![string match {out_*} [$mterm getName]]} continue
  set box [$mterm getBBox]
  set pin_low [expr {min($pin_low, double([$box yMin]) / $units)}]
  set pin_high [expr {max($pin_high, double([$box yMax]) / $units)}]
}
set index 0
foreach name $lane_instances {
  lassign [dict get $lane_band $name] band_low band_high
  set band_high [expr {$band_low + $pin_high + 10.0}]
  set band_low [expr {$band_low + $pin_low - 10.0}]
  set pattern [format $lane_pin_pattern $index]
  set pins [lmap bterm [$block getBTerms] {expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]
  set_io_pin_constraint -pin_names $pins -region left:[format %.2f $band_low]-[format %.2f $band_high]
  incr index
}

proc pins_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
    }
  }
  return $found
}

# Reference north and APB south over the spine, clock, reset and test east
set spine_low [format %.2f $spine_left]
set spine_high [format %.2f $die_width]
# An SRAM at either end of the spine keeps those pins west of its halo
foreach side {top bottom} patterns [list $north_pins $south_pins] {
  set high $spine_high
  foreach inst $srams {
    set box [$inst getBBox]
    if {($side eq "top" && [$box yMax] >= [$core yMax]) || ($side eq "bottom" && [$box yMin] <= [$core yMin])} {
      set high [format %.2f [expr {min($high, double([$box xMin]) / $units - $sram_halo)}]]
    }
  }
  set_io_pin_constraint -pin_names [pins_matching $patterns] -region $side:$spine_low-$high
}
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [pins_matching $east_pins] \
  -region right:[format %.2f [expr {$middle - $east_pin_span / 2}]]-[format %.2f [expr {$middle + $east_pin_span / 2}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
