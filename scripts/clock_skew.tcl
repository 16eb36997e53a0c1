# Clock skew trace of a routed level

source [file join [file dirname [info script]] .. flow lib.tcl]
source $flow_root/flow/$flow_level/setup.tcl

set corner $::env(FLOW_CORNER)
set table_path $::env(SKEW_TABLE)
puts "clock skew trace of $flow_level at the $corner corner, from $flow_dir/6_final.odb"

proc skew_fail {message} {
  puts "FAIL clock_skew $message"
  exit 1
}

# Read the lane's trace first, so that a bad table stops the run at once
if {$flow_level eq "tridymite_pcc"} {
  set lane_table_path $::env(SKEW_LANE_TABLE)
  if {![file exists $lane_table_path]} { skew_fail "missing the lane's trace $lane_table_path" }
  puts "reading the lane's trace $lane_table_path"
  set file [open $lane_table_path]
  set lane_lines [split [read $file] \n]
  close $file
  set lane_branches {}
  set lane_extremes [dict create]
  set lane_points [dict create earliest {} latest {}]
  set lane_segments [dict create earliest {} latest {}]
  set lane_closed 0
  foreach line $lane_lines {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
    switch -- [lindex $fields 0] {
      level - clock - corner - sinks - first - last {}
      branch { lappend lane_branches [lrange $fields 1 end] }
      extreme { dict set lane_extremes [lindex $fields 1] [lrange $fields 2 end] }
      point { dict lappend lane_points [lindex $fields 1] [lrange $fields 2 end] }
      segment { dict lappend lane_segments [lindex $fields 1] [lrange $fields 2 end] }
      end { set lane_closed 1 }
      default { skew_fail "cannot read the lane's trace line '$line'" }
    }
  }
  if {!$lane_closed} { skew_fail "the lane's trace $lane_table_path has no end line" }
  if {![llength $lane_branches]} { skew_fail "the lane's trace $lane_table_path has no branch section" }
  foreach side {earliest latest} {
    if {![dict exists $lane_extremes $side]} { skew_fail "the lane's trace $lane_table_path has no $side sink" }
    if {![llength [dict get $lane_points $side]]} { skew_fail "the lane's trace $lane_table_path has no $side path" }
    if {![llength [dict get $lane_segments $side]]} { skew_fail "the lane's trace $lane_table_path has no $side segments" }
  }
}

read_db $flow_dir/6_final.odb
read_libraries $corner
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $flow_root/constraints/${flow_level}_func.sdc
source $::env(FLOW_RC)
set_propagated_clock [all_clocks]

# A case edits the database before extraction. A net whose wires it removes
# is timed without wire.
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
  puts "applying case $::env(FLOW_CASE)"
  source $::env(FLOW_CASE)
}
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)

if {$flow_level eq "tridymite_pcc"} {
  set root_port clk_dsp
  set tree_clocks {clk_dsp clk_lane0 clk_lane1 clk_lane2 clk_lane3}
  set first_segment "top tree"
} else {
  set root_port clk_lane
  set tree_clocks {clk_lane}
  set first_segment "lane tree"
}
set arrivals [dict create]
set paths [dict create]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Rising root edge at a pin, midway between early and late. Behind an odd
# number of inverters it arrives as a fall. Empty where no clock of the tree
# arrives.
proc clock_arrival {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::arrivals $name]} { return [dict get $::arrivals $name] }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found ""
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
    if {$clock ni $::tree_clocks} continue
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      set found [expr {($rise_early + $rise_late) / 2}]
    } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
      set found [expr {($fall_early + $fall_late) / 2}]
    } else {
      skew_fail "cannot read the arrival of $clock at $name: $line"
    }
    break
  }
  dict set ::arrivals $name $found
  return $found
}

# Role of a cell on the tree, as trunk delay, lane gate, register gate, the
# lane's read register delay or a tree buffer or inverter
proc cell_role {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match clock_trunk_delay* $name]} { return trunk }
  if {[info exists ::lane_gate_cell] && [string match [string map {%d ?} $::lane_gate_cell] $name]} { return lane_gate }
  if {[string match *lgcp* $master]} { return register_gate }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [string match read_register_clock* [get_full_name $net]]} { return read_delay }
  }
  return tree
}

# Driver of the net at an input pin, an output pin or the root port
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { skew_fail "[get_full_name $pin] is on no net" }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} { return [list output $drivers] }
  set ports [get_ports -quiet -of_objects $net]
  if {![llength $drivers] && [llength $ports] == 1 && [get_full_name $ports] eq $::root_port} {
    return [list port $ports]
  }
  skew_fail "net [get_full_name $net] at [get_full_name $pin] has [llength $drivers] drivers and no root port"
}

# The clock input of a cell on the tree
proc clock_input {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] > 1} {
    set inputs [lmap pin $inputs {expr {[get_property $pin is_clock] ? $pin : [continue]}}]
  }
  if {[llength $inputs] != 1} { skew_fail "cell [get_full_name $cell] has [llength $inputs] clock inputs" }
  return [lindex $inputs 0]
}

# Points from the root port to a pin, each a name, arrival, kind, role and master
proc path_to {kind object} {
  set name [get_full_name $object]
  if {[dict exists $::paths $name]} { return [dict get $::paths $name] }
  if {[dict size $::paths] > 200000} { skew_fail "the trace does not close at $name" }
  set at [clock_arrival $object]
  if {$at eq ""} { skew_fail "no arrival of [join $::tree_clocks {, }] at $name" }
  switch -- $kind {
    port {
      set path [list [list $name $at port root port]]
    }
    input {
      set cell [get_cells -of_objects $object]
      set path [path_to {*}[driver_of $object]]
      lappend path [list $name $at input [cell_role $cell] [get_property $cell ref_name]]
    }
    output {
      set cell [get_cells -of_objects $object]
      set path [path_to input [clock_input $cell]]
      lappend path [list $name $at output [cell_role $cell] [get_property $cell ref_name]]
    }
  }
  dict set ::paths $name $path
  return $path
}

# Segments of a path, each with its cells and the wires that they drive
proc path_stages {path first} {
  set stages {}
  set state $first
  set previous [lindex $path 0]
  set segment [expr {[lindex $path 1 3] eq "trunk" ? "trunk" : $first}]
  foreach point [lrange $path 1 end] {
    lassign $point name at kind role master
    set delay [expr {$at - [lindex $previous 1]}]
    if {$kind eq "output"} {
      switch -- $role {
        trunk { set segment trunk }
        lane_gate { set segment "lane gate"; set state "gated net" }
        register_gate { set segment "register gate"; set state "behind register gate" }
        read_delay { set segment "read register delay"; set state "read register delay" }
        default { set segment $state }
      }
      lappend stages [list $segment cell $name $master $delay $at]
    } else {
      lappend stages [list $segment wire $name $master $delay $at]
    }
    set previous $point
  }
  return $stages
}

proc segment_sums {stages} {
  set order {}
  set sums [dict create]
  foreach stage $stages {
    lassign $stage segment kind name master delay
    if {$segment ni $order} {
      lappend order $segment
      dict set sums $segment [list 0 0.0 0.0]
    }
    lassign [dict get $sums $segment] cells cell_delay wire_delay
    if {$kind eq "cell"} {
      incr cells
      set cell_delay [expr {$cell_delay + $delay}]
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    dict set sums $segment [list $cells $cell_delay $wire_delay]
  }
  return [lmap segment $order {list $segment {*}[dict get $sums $segment]}]
}

# Branch of a sink from its master and the roles on its path
proc sink_branch {pin path} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set roles [lmap point $path {lindex $point 3}]
  if {[string match spare_* [get_full_name $cell]]} { return spare }
  if {$master eq $::lane_master_name} { return lane_pin }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { return sram }
  if {"read_delay" in $roles} { return read_register }
  if {"register_gate" in $roles} { return gated_flop }
  return flop
}

# Leaf net of a sink, with its input pins and its half perimeter in um
proc leaf_of {pin} {
  set net [get_nets -of_objects $pin]
  set db_net [$::block findNet [get_full_name $net]]
  set count 0
  set box {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![llength $box]} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  return [list [get_full_name $net] $count [expr {double($x1 - $x0 + $y1 - $y0) / $::units}]]
}

proc location_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::units}]]
}

# Trace every clock pin of a flop, an SRAM or a lane on the tree
set lane_master_name [expr {$flow_level eq "tridymite_pcc" ? $lane_master : ""}]
set sinks {}
foreach pin [all_registers -clock [lindex $tree_clocks 0] -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $master] || $master eq $lane_master_name} continue
  # An SRAM's other port may run on another clock
  if {[clock_arrival $pin] eq ""} continue
  lappend sinks $pin
}
if {$flow_level eq "tridymite_pcc"} {
  foreach name $lane_instances {
    set pin [get_pins -quiet $name/clk_lane]
    if {$pin eq ""} { skew_fail "no clock pin $name/clk_lane" }
    lappend sinks $pin
  }
}
if {![llength $sinks]} { skew_fail "[lindex $tree_clocks 0] reaches no flop or SRAM clock pin" }
puts "tracing [llength $sinks] clock pins to $root_port"

set records {}
set branch_counts [dict create]
foreach pin $sinks {
  set path [path_to input $pin]
  if {[lindex $path 0 0] ne $root_port} { skew_fail "[get_full_name $pin] does not trace back to $root_port" }
  set branch [sink_branch $pin $path]
  lappend records [list [get_full_name $pin] [lindex $path end 1] $branch $pin]
  dict incr branch_counts $branch
}
# Spare flops have their clock tied low and must stay off the tree
set spare_flops [llength [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? 1 : [continue]}
}]]
puts "spare flops on the tree: [expr {[dict exists $branch_counts spare] ? [dict get $branch_counts spare] : 0}] of $spare_flops"

# Count the sinks of each branch and their spread
set branch_spread [dict create]
foreach record $records {
  lassign $record name at branch
  if {![dict exists $branch_spread $branch]} {
    dict set branch_spread $branch [list 0 $at $at]
  }
  lassign [dict get $branch_spread $branch] count least most
  dict set branch_spread $branch [list [incr count] [expr {min($least, $at)}] [expr {max($most, $at)}]]
}

set ordered [lsort -real -index 1 $records]
set own [lmap record $ordered {expr {[lindex $record 2] eq "lane_pin" ? [continue] : $record}}]
if {![llength $own]} { skew_fail "no flop or SRAM of $flow_level is on the tree" }

proc extreme_lines {side record} {
  lassign $record name at branch pin
  set path [path_to input $pin]
  lassign [location_of $pin] x y
  lassign [leaf_of $pin] leaf leaf_sinks leaf_span
  set lines [list [format "extreme %s %s %.4f %s %.2f %.2f %s %d %.2f" $side $name $at $branch $x $y $leaf $leaf_sinks $leaf_span]]
  foreach point $path {
    lassign $point point_name point_at kind role master
    lappend lines [format "point %s %s %.4f %s %s %s" $side $point_name $point_at $kind $role $master]
  }
  foreach sum [segment_sums [path_stages $path $::first_segment]] {
    lassign $sum segment cells cell_delay wire_delay
    lappend lines [format "segment %s %s %d %.4f %.4f" $side [string map {" " _} $segment] $cells $cell_delay $wire_delay]
  }
  return $lines
}

proc print_path {title path first} {
  puts $title
  puts [format "  %-22s %-5s %-48s %-22s %8s %8s" segment kind pin master delay arrival]
  foreach stage [path_stages $path $first] {
    lassign $stage segment kind name master delay at
    puts [format "  %-22s %-5s %-48s %-22s %8.3f %8.3f" $segment $kind $name $master $delay $at]
  }
}

proc print_segments {title sums} {
  puts $title
  puts [format "  %-22s %6s %8s %8s %8s" segment cells cell wire total]
  set total 0.0
  foreach sum $sums {
    lassign $sum segment cells cell_delay wire_delay
    set total [expr {$total + $cell_delay + $wire_delay}]
    puts [format "  %-22s %6d %8.3f %8.3f %8.3f" [string map {_ " "} $segment] $cells $cell_delay $wire_delay [expr {$cell_delay + $wire_delay}]]
  }
  puts [format "  %-22s %6s %8s %8s %8.3f" total "" "" "" $total]
}

# Write the level's table for the level above
set lines [list "level $flow_level" "clock [lindex $tree_clocks 0]" "corner $corner" "sinks [llength $records]"]
dict for {branch spread} $branch_spread {
  lassign $spread count least most
  lappend lines [format "branch %s %d %.4f %.4f" $branch $count $least $most]
}
foreach record [lrange $own 0 4] {
  lassign $record name at branch pin
  lassign [leaf_of $pin] leaf leaf_sinks leaf_span
  lappend lines [format "first %s %.4f %s %s %d %.2f" $name $at $branch $leaf $leaf_sinks $leaf_span]
}
foreach record [lreverse [lrange $own end-4 end]] {
  lassign $record name at branch pin
  lassign [leaf_of $pin] leaf leaf_sinks leaf_span
  lappend lines [format "last %s %.4f %s %s %d %.2f" $name $at $branch $leaf $leaf_sinks $leaf_span]
}
lappend lines {*}[extreme_lines earliest [lindex $own 0]] {*}[extreme_lines latest [lindex $own end]] end
file mkdir [file dirname $table_path]
set file [open $table_path w]
puts $file [join $lines \n]
close $file
puts "wrote $table_path"

# Print the level's table
puts ""
puts [format "%s sinks of %s at the %s corner" [lindex $tree_clocks 0] $flow_level $corner]
puts [format "  %-16s %6s %9s %9s" branch sinks earliest latest]
dict for {branch spread} $branch_spread {
  lassign $spread count least most
  puts [format "  %-16s %6d %9.3f %9.3f" $branch $count $least $most]
}
puts "five earliest and five latest own sinks, with their leaf net, its clock pins and its half perimeter in um"
foreach line $lines {
  if {[regexp {^(first|last) (.*)$} $line -> side rest]} {
    puts [format "  %-5s %s" $side $rest]
  }
}
foreach side {earliest latest} record [list [lindex $own 0] [lindex $own end]] {
  lassign $record name at branch pin
  lassign [location_of $pin] x y
  puts ""
  print_path [format "%s own sink %s (%s) at %.3f ns, placed at %.1f %.1f um" $side $name $branch $at $x $y] [path_to input $pin] $first_segment
  print_segments "segments of the $side own sink" [segment_sums [path_stages [path_to input $pin] $first_segment]]
}

# SRAM clock pins, with the worst setup and hold slack of the paths that they
# launch and capture, which bound how far their clock can move
puts ""
puts "SRAM clock pins, with the worst slack of the paths launched and captured there, in ns"
puts [format "  %-44s %8s %5s %-16s %8s %8s %8s %8s %8s" pin arrival cells leaf leaf_ns span_um launch capture hold]
foreach record $records {
  lassign $record name at branch pin
  if {$branch ne "sram"} continue
  set path [path_to input $pin]
  set cells [llength [lmap point $path {expr {[lindex $point 2] eq "output" ? 1 : [continue]}}]]
  set leaf_master [lindex $path end-1 4]
  set leaf_delay [expr {[lindex $path end-1 1] - [lindex $path end-2 1]}]
  lassign [leaf_of $pin] leaf leaf_sinks leaf_span
  set cell [get_cells -of_objects $pin]
  set slacks {}
  foreach {option delay} [list -from max -to max -to min] {
    set target [expr {$option eq "-from" ? $pin : [get_pins -of_objects $cell -filter "direction == input"]}]
    set worst ""
    foreach found [find_timing_paths $option $target -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {[get_property $found endpoint_clock] eq ""} continue
      set slack [get_property $found slack]
      if {![string is double -strict $slack]} continue
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
      lappend slacks none
    } else {
      lappend slacks [format %.3f $worst]
    }
  }
  puts [format "  %-44s %8.3f %5d %-16s %8.3f %8.2f %8s %8s %8s" $name $at $cells $leaf_master $leaf_delay $leaf_span {*}$slacks]
}

if {$flow_level ne "tridymite_pcc"} {
  puts "PASS clock_skew [llength $records] clock pins of $flow_level traced to $root_port"
  exit 0
}

# Join the top's own sinks and every lane sink, which arrives at its lane
# pin's arrival plus the lane's own share
lassign [dict get $lane_extremes earliest] lane_first_name lane_least lane_first_branch
lassign [dict get $lane_extremes latest] lane_last_name lane_most lane_last_branch
set candidates {}
foreach record $own {
  lassign $record name at branch pin
  lappend candidates [list $at top $branch $name $pin]
}
puts ""
puts "lanes: clk_lane pin arrival and the lane's own share"
puts [format "  %-8s %9s %9s %9s %9s" lane pin least most range]
foreach record $records {
  lassign $record name at branch pin
  if {$branch ne "lane_pin"} continue
  set lane [lindex [split $name /] 0]
  puts [format "  %-8s %9.3f %9.3f %9.3f %9.3f..%.3f" $lane $at $lane_least $lane_most [expr {$at + $lane_least}] [expr {$at + $lane_most}]]
  lappend candidates [list [expr {$at + $lane_least}] $lane $lane_first_branch $lane_first_name $pin earliest]
  lappend candidates [list [expr {$at + $lane_most}] $lane $lane_last_branch $lane_last_name $pin latest]
}
puts "lane branches (share from the lane's clk_lane pin)"
foreach branch $lane_branches {
  lassign $branch name count least most
  puts [format "  %-16s %6d %9.3f %9.3f" $name $count $least $most]
}
set candidates [lsort -real -index 0 $candidates]
set domain_first [lindex $candidates 0]
set domain_last [lindex $candidates end]

proc print_domain_sink {side candidate} {
  lassign $candidate at place branch name pin lane_side
  if {$place eq "top"} {
    set path [path_to input $pin]
    print_path [format "%s clk_dsp sink %s (top, %s) at %.3f ns" $side $name $branch $at] $path $::first_segment
    print_segments "segments of the $side clk_dsp sink" [segment_sums [path_stages $path $::first_segment]]
    return
  }
  set path [path_to input $pin]
  set pin_at [lindex $path end 1]
  print_path [format "%s clk_dsp sink %s/%s (%s, %s) at %.3f ns: top part to the clk_lane pin" $side $place $name $place $branch $at] $path $::first_segment
  puts "  lane part, from the lane's trace, shifted by the clk_lane pin's arrival"
  set previous ""
  foreach point [dict get $::lane_points $lane_side] {
    lassign $point point_name point_at kind role master
    if {$previous ne ""} {
      puts [format "  %-22s %-5s %-48s %-22s %8.3f %8.3f" lane [expr {$kind eq "output" ? "cell" : "wire"}] $point_name $master \
        [expr {$point_at - $previous}] [expr {$point_at + $pin_at}]]
    }
    set previous $point_at
  }
  set sums [segment_sums [path_stages $path $::first_segment]]
  foreach sum [dict get $::lane_segments $lane_side] {
    lassign $sum segment cells cell_delay wire_delay
    lappend sums [list "lane: $segment" $cells $cell_delay $wire_delay]
  }
  print_segments "segments of the $side clk_dsp sink" $sums
}

puts ""
print_domain_sink earliest $domain_first
puts ""
print_domain_sink latest $domain_last
set skew [expr {[lindex $domain_last 0] - [lindex $domain_first 0]}]

# Split both at the last point that their paths share, since all before it
# adds to both alike
set first_path [path_to input [lindex $domain_first 4]]
set last_path [path_to input [lindex $domain_last 4]]
set shared 0
while {$shared < min([llength $first_path], [llength $last_path])
       && [lindex $first_path $shared 0] eq [lindex $last_path $shared 0]} {
  incr shared
}
if {!$shared} { skew_fail "the earliest and latest sinks share no point of the tree" }
lassign [lindex $first_path [expr {$shared - 1}]] common_name common_at
puts ""
puts [format "shared by both up to %s at %.3f ns, then %.3f ns to the latest and %.3f ns to the earliest sink" \
  $common_name $common_at [expr {[lindex $domain_last 0] - $common_at}] [expr {[lindex $domain_first 0] - $common_at}]]
puts [format "clk_dsp insertion %.3f to %.3f ns, skew %.3f ns: earliest %s %s, latest %s %s" \
  [lindex $domain_first 0] [lindex $domain_last 0] $skew \
  [lindex $domain_first 1] [lindex $domain_first 3] [lindex $domain_last 1] [lindex $domain_last 3]]
puts "PASS clock_skew [llength $records] clock pins of $flow_level and the lane's trace combined"
