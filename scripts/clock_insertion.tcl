# Clock insertion, skew and lane pin latency of a routed level

source [file join [file dirname [info script]] .. flow lib.tcl]
source $flow_root/flow/$flow_level/setup.tcl

set corner $::env(FLOW_CORNER)
puts "clock insertion of $flow_level at the $corner corner, from $flow_dir/6_final.odb"
read_db $flow_dir/6_final.odb
read_libraries $corner
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $flow_root/constraints/${flow_level}_func.sdc
source $::env(FLOW_RC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)

# A bad case edits the database before the measurement
if {[info exists ::env(FLOW_CASE)]} {
  puts "applying case $::env(FLOW_CASE)"
  source $::env(FLOW_CASE)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures 0
set figures {}
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr ::failures }
}
proc figure {name value} {
  lappend ::figures $name $value
  puts [format "FIGURE %s %.3f" $name $value]
}

# Rising-edge arrival at a pin, midway between early and late, in ns; empty
# where the clock does not reach the pin
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc arrival {pin clock} {
  set at [clock_arrival $pin $clock]
  if {$at eq ""} { flow_fail "no rising arrival of $clock at [get_full_name $pin]" }
  return $at
}

proc largest_slew {pin} {
  with_output_to_variable text [list report_slews -digits 6 $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {![llength $values]} { flow_fail "no slew at [get_full_name $pin]: $text" }
  return [tcl::mathfunc::max {*}$values]
}

# Clock pins of the flops and SRAMs of one clock; gates and hardened blocks are not sinks
proc sink_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {[string match *lgcp* $master] || $master eq $::lane_master_name} continue
    # An SRAM's other port may run on another clock
    set at [clock_arrival $pin $clock]
    if {$at ne ""} { lappend found $at }
  }
  if {![llength $found]} { flow_fail "clock $clock reaches no flop or SRAM" }
  return $found
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Registers on the paths of the named ports
proc port_registers {inputs outputs} {
  set pins {}
  foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    # A path into a clock gate's enable ends on no register
    set clock_pin [get_pins -quiet -of_objects [$end instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pin]} { lappend pins $clock_pin }
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_register_clock]} { lappend pins $start }
  }
  return [lsort -unique $pins]
}

if {$flow_level eq "pcc_lane"} {
  set lane_master_name ""

  # The lane's share, from clk_lane to every flop and SRAM clock pin
  lassign [spread [sink_arrivals clk_lane]] least mean most
  figure clk_lane_least_ns $least
  figure clk_lane_mean_ns $mean
  figure clk_lane_most_ns $most
  set port_pins [port_registers {in_*} {out_*}]
  set port_arrivals [lmap pin $port_pins {arrival $pin clk_lane}]
  lassign [spread $port_arrivals] - port_mean -
  figure clk_lane_port_mean_ns $port_mean
  puts "[llength $port_pins] port registers on in_* and out_*"
  lassign [spread [sink_arrivals clk_ref]] ref_least ref_mean ref_most
  figure clk_ref_least_ns $ref_least
  figure clk_ref_most_ns $ref_most
  if {$corner eq "slow"} {
    verdict lane_share [expr {$most <= $lane_share_limit}] [format "clk_lane reaches every flop and SRAM in %.3f to %.3f ns, limit %.1f ns" $least $most $lane_share_limit]
  }
} else {
  set lane_master_name $lane_master

  # The lane's own figures at this corner, from its measurement
  set lane_report [file join [file dirname $::env(FLOW_LANE_VIEWS)] reports clock_insertion_$corner.txt]
  if {![file exists $lane_report]} { flow_fail "missing the lane's measurement $lane_report" }
  set file [open $lane_report]
  set lane [dict create {*}[read $file]]
  close $file
  foreach key {clk_lane_least_ns clk_lane_most_ns clk_lane_port_mean_ns clk_ref_least_ns clk_ref_most_ns} {
    if {![dict exists $lane $key]} { flow_fail "$lane_report has no $key" }
  }

  # Latency and slew at each clk_lane pin, and the totals to the lanes' flops
  set dsp [sink_arrivals clk_dsp]
  set ref [sink_arrivals clk_ref]
  set port_total 0.0
  set slews {}
  foreach name $lane_instances index {0 1 2 3} {
    set pin [get_pins $name/clk_lane]
    set at [arrival $pin clk_lane$index]
    set slew [largest_slew $pin]
    lappend slews $slew
    figure ${name}_clk_lane_latency_ns $at
    figure ${name}_clk_lane_slew_ns $slew
    lappend dsp [expr {$at + [dict get $lane clk_lane_least_ns]}] [expr {$at + [dict get $lane clk_lane_most_ns]}]
    set port_total [expr {$port_total + $at + [dict get $lane clk_lane_port_mean_ns]}]
    set ref_at [arrival [get_pins $name/clk_ref] clk_ref]
    lappend ref [expr {$ref_at + [dict get $lane clk_ref_least_ns]}] [expr {$ref_at + [dict get $lane clk_ref_most_ns]}]
  }
  set port_mean [expr {$port_total / [llength $lane_instances]}]
  lassign [spread $dsp] least - most
  lassign [spread $ref] ref_least - ref_most
  lassign [spread [sink_arrivals pclk]] apb_least - apb_most
  figure clk_dsp_least_ns $least
  figure clk_dsp_most_ns $most
  figure clk_dsp_lane_port_mean_ns $port_mean
  figure clk_dsp_skew_ns [expr {$most - $least}]
  figure clk_ref_skew_ns [expr {$ref_most - $ref_least}]
  figure pclk_skew_ns [expr {$apb_most - $apb_least}]

  if {$corner eq "slow"} {
    verdict insertion [expr {$most <= $insertion_limit}] [format "clk_dsp reaches every flop and SRAM, lanes included, in %.3f to %.3f ns, limit %.1f ns" $least $most $insertion_limit]
    verdict lane_port_mean [expr {$port_mean >= $arrival_floor && $port_mean <= $insertion_limit}] \
      [format "mean arrival at the lanes' port registers %.3f ns, window %.1f to %.1f ns" $port_mean $arrival_floor $insertion_limit]
    verdict clk_lane_slew [expr {[tcl::mathfunc::max {*}$slews] <= $clock_pin_slew_limit}] \
      [format "slew at the clk_lane pins up to %.3f ns, limit %.3f ns" [tcl::mathfunc::max {*}$slews] $clock_pin_slew_limit]
  }
  verdict skew_clk_dsp [expr {$most - $least <= $skew_limit}] [format "%.3f ns across the spine and all lanes, limit %.1f ns" [expr {$most - $least}] $skew_limit]
  verdict skew_clk_ref [expr {$ref_most - $ref_least <= $skew_limit}] [format "%.3f ns across the reference input and all lanes' write sides, limit %.1f ns" [expr {$ref_most - $ref_least}] $skew_limit]
  verdict skew_pclk [expr {$apb_most - $apb_least <= $skew_limit}] [format "%.3f ns, limit %.1f ns" [expr {$apb_most - $apb_least}] $skew_limit]
}

# Figures for the level above, unless a bad case made them
if {![info exists ::env(FLOW_CASE)]} {
  set file [open $flow_dir/reports/clock_insertion_$corner.txt w]
  foreach {name value} $figures {
    puts $file [format "%s %.4f" $name $value]
  }
  close $file
}
if {$failures} {
  puts "FAIL clock_insertion: $failures checks failed on $flow_level at the $corner corner"
  exit 1
}
puts "PASS clock_insertion: every check passed on $flow_level at the $corner corner"
