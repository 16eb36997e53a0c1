# Flat clk_dsp skew of the top with its four lanes

set flow $::env(SKEW_FLOW)
set corner $::env(FLOW_CORNER)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set tree_clocks {clk_dsp clk_lane0 clk_lane1 clk_lane2 clk_lane3}

proc skew_fail {message} {
  puts "FAIL clock_skew_flat $message"
  exit 1
}

# Check every input before anything is read
set lane_netlist $flow/pcc_lane/6_final.v
set top_netlist $flow/tridymite_pcc/6_final.v
set lane_spef $flow/pcc_lane/parasitics/pcc_lane_$corner.spef
set top_spef $flow/tridymite_pcc/parasitics/tridymite_pcc_$corner.spef
foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef] {
  if {![file exists $file]} { skew_fail "missing $file" }
}

puts "reading the $corner views"
foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_SRAM_LEF)] {
  read_lef $lef
}
foreach lib $::env(FLOW_LIB_$corner) {
  read_liberty $lib
}
puts "linking $top_netlist over $lane_netlist"
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier tridymite_pcc
puts "reading $top_spef"
read_spef $top_spef
foreach lane $lanes {
  puts "reading $lane_spef for $lane"
  read_spef -path $lane $lane_spef
}
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc [file join [file dirname [info script]] .. constraints tridymite_pcc_func.sdc]
set_propagated_clock [all_clocks]

# Rising clock edge at a register clock pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && $clock in $::tree_clocks} {
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        skew_fail "cannot read the arrival of $clock at [get_full_name $pin]: $line"
      }
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

# Collect every flop and SRAM clock pin of the domain, the lanes' included
set records {}
set seen [dict create]
foreach clock $tree_clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set at [clock_arrival $pin]
    if {$at eq ""} continue
    set place [lindex [split $name /] 0]
    if {$place ni $lanes} { set place top }
    lappend records [list $name $at $place]
  }
}
if {![llength $records]} { skew_fail "clk_dsp reaches no flop or SRAM clock pin" }
foreach place [concat top $lanes] {
  set found [lmap record $records {expr {[lindex $record 2] eq $place ? [lindex $record 1] : [continue]}}]
  if {![llength $found]} { skew_fail "clk_dsp reaches no flop or SRAM clock pin in $place" }
  dict set spread $place [list [llength $found] [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
}

set records [lsort -real -index 1 $records]
puts ""
puts "clk_dsp sinks at the $corner corner, flat with the flow's parasitics"
puts [format "  %-8s %6s %9s %9s" place sinks earliest latest]
foreach place [concat top $lanes] {
  lassign [dict get $spread $place] count least most
  puts [format "  %-8s %6d %9.3f %9.3f" $place $count $least $most]
}
puts "five earliest and five latest sinks"
foreach record [lrange $records 0 4] {
  puts [format "  first %-60s %9.3f" [lindex $record 0] [lindex $record 1]]
}
foreach record [lreverse [lrange $records end-4 end]] {
  puts [format "  last  %-60s %9.3f" [lindex $record 0] [lindex $record 1]]
}
set least [lindex $records 0 1]
set most [lindex $records end 1]
puts [format "clk_dsp insertion %.3f to %.3f ns, skew %.3f ns over %d sinks: earliest %s, latest %s" \
  $least $most [expr {$most - $least}] [llength $records] [lindex $records 0 0] [lindex $records end 0]]
puts "PASS clock_skew_flat [llength $records] clock pins of the top and its lanes"
