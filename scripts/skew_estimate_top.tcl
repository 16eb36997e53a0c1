# Top SRAM clock pins with their antenna diode beside the pin

foreach sram [instances_of RM_IHPSG13_*] {
  set iterm [$sram findITerm A_CLK]
  set net [$iterm getNet]
  set pin [$iterm getBBox]
  set side [signal_pin_side $sram]
  foreach load [$net getITerms] {
    set diode [$load getInst]
    if {![string match sram_antenna_guard_* [$diode getName]]} continue
    set width [[$diode getMaster] getWidth]
    set box [$sram getBBox]
    set middle_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set middle_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    switch -- $side {
      west { $diode setLocation [expr {[$box xMin] - 2 * $width}] $middle_y }
      east { $diode setLocation [expr {[$box xMax] + $width}] $middle_y }
      default { flow_fail "SRAM [$sram getName] has its pins on the $side side, which this estimate does not model" }
    }
    puts "[$diode getName] beside [$sram getName]/A_CLK on the $side side"
  }

  # Drop the leaf's routed wire, which ran to the diode's old place
  odb::dbWire_destroy [$net getWire]
  puts "[$net getName] timed without wire"
}
