# pcc_lane clock trees

# Both trees start at their pins on the east edge, clk_lane beside the gate in
# the spine. Liberty's fanout limit of 8 binds the leaves of the trees too.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Root of the clk_lane tree beside its pin. The tree builder puts the root in
# the middle of its sinks, and the wire from the pin would then load the top's
# driver through some 400 ohms, which the lane's timing view can only give as
# a lumped pin capacitance.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [site_size] site_width row_height
set core [$block getCoreArea]
set port [$block findBTerm clk_lane]
set roots [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $roots] != 1} { flow_fail "clk_lane drives [llength $roots] cells, not its tree's root alone" }
set root [lindex $roots 0]
set pin_box [$port getBBox]
set root_width [expr {double([[$root getMaster] getWidth]) / $units}]
set x [expr {double([$core xMax]) / $units - $root_width - $site_width}]
set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $units}]
set x [snap_down $x [expr {double([$core xMin]) / $units}] $site_width]
set y [snap_down $y [expr {double([$core yMin]) / $units}] $row_height]
$root setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
$root setPlacementStatus PLACED
puts [format "clk_lane root %s at %.2f %.2f um, pin at %.2f %.2f um" [$root getName] $x $y \
  [expr {double([$pin_box xMin]) / $units}] [expr {double([$pin_box yMin]) / $units}]]
report_clock_latency

# Late clock of the window SRAM's read register. One delay cell between the
# leaf and the register's clock pins, on each leaf net that clocks it.
set delayed 0
set by_net [dict create]
foreach register [get_cells $read_register_pattern] {
  set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  dict lappend by_net [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
dict for {net pins} $by_net {
  insert_buffer -load_pins $pins -buffer_cell $read_register_delay_cell -net_name read_register_clock
  incr delayed [llength $pins]
}
if {!$delayed} { flow_fail "no read register matches $read_register_pattern" }
puts "read register: $delayed clock pins on [dict size $by_net] leaf nets behind $read_register_delay_cell"

# SRAM clock pins behind one buffer at the pin, where the level asks for it,
# so that neither SRAM clock arrives before the lane's flops. The window
# SRAM's read clock is otherwise the earliest sink of clk_dsp.
if {$sram_clock_buffer ne ""} {
  set buffered 0
  foreach sram [instances_of RM_IHPSG13_*] {
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[$sram getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![get_property $pin is_clock]} continue
      set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
      if {"clk_lane" ni $clocks} continue
      insert_buffer -load_pins $pin -buffer_cell $sram_clock_buffer -buffer_name sram_clock_delay -net_name sram_clock_delay_net
      incr buffered
    }
  }
  if {$buffered != 2} { flow_fail "$buffered SRAM clk_lane pins behind $sram_clock_buffer, not 2" }
  puts "SRAM clock pins: $buffered behind $sram_clock_buffer"
}
