# Hand-off views against the routed level

source [file join [file dirname [info script]] lib.tcl]

set corner $::env(FLOW_CORNER)
set handoff $::env(FLOW_HANDOFF)
set optimism $::env(FLOW_OPTIMISM)
set pessimism $::env(FLOW_PESSIMISM)
set name handoff_compare_${flow_level}_$corner

# A view of one mode or of both is compared in the mode given, with that
# mode's constraints and the arcs whose condition the mode meets. Without a
# mode, the functional view and the abstract are compared as the flow wrote
# them.
set mode func
set liberty $handoff/${flow_level}_$corner.lib
set mode_given [info exists ::env(FLOW_MODE)]
if {$mode_given} {
  set mode $::env(FLOW_MODE)
  set liberty $::env(FLOW_VIEW)
  set name handoff_compare_${flow_level}_${mode}_$corner
}
set mode_condition [dict get {func !test_mode shift test_mode} $mode]
set mismatches 0

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

# Count a difference and go on
proc mismatch {text} {
  puts "MISMATCH $text"
  incr ::mismatches
}

proc read_text {path} {
  if {![file exists $path] || [file size $path] == 0} { fail "$path is missing or empty" }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

# Side of the outline nearest to a rectangle's centre
proc side_of {rect width height} {
  lassign $rect x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set side ""
  set least Inf
  foreach {name gap} [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]] {
    if {$gap < $least} {
      set least $gap
      set side $name
    }
  }
  return $side
}

# Whether two lists of {layer x0 y0 x1 y1} hold the same shapes
proc same_rects {first second} {
  if {[llength $first] != [llength $second]} { return 0 }
  set first [lsort -index 0 [lsort -real -index 1 [lsort -real -index 2 $first]]]
  set second [lsort -index 0 [lsort -real -index 1 [lsort -real -index 2 $second]]]
  foreach a $first b $second {
    foreach u [lrange $a 1 end] v [lrange $b 1 end] {
      if {abs($u - $v) > 0.001} { return 0 }
    }
    if {[lindex $a 0] ne [lindex $b 0]} { return 0 }
  }
  return 1
}

# Load the routed level with this corner's libraries, as the views were written
read_db $flow_dir/6_final.odb
read_libraries $corner
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# Abstract ---------------------------------------------------------------------

# Read the abstract: size, pins with their shapes, and obstruction layers
proc read_abstract {path} {
  set abstract [dict create size {} pins {} obstructions {}]
  set pin ""
  set layer ""
  set in_obstruction 0
  set in_port 0
  foreach line [split [read_text $path] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        dict set abstract size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set abstract pins $pin [dict create direction "" use "" rects {}]
      }
      DIRECTION - USE {
        if {$pin ne ""} { dict set abstract pins $pin [string tolower [lindex $words 0]] [lindex $words 1] }
      }
      PORT {
        set in_port 1
      }
      OBS {
        set in_obstruction 1
      }
      LAYER {
        set layer [lindex $words 1]
        if {$in_obstruction} { dict set abstract obstructions $layer 1 }
      }
      RECT {
        if {$pin ne "" && $in_port} {
          set rects [dict get $abstract pins $pin rects]
          lappend rects [list $layer {*}[lrange $words 1 4]]
          dict set abstract pins $pin rects $rects
        }
      }
      END {
        if {[llength $words] == 1} {
          set in_port 0
          set in_obstruction 0
        } elseif {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  if {![dict size [dict get $abstract pins]]} { fail "no pins read from $path" }
  if {[dict get $abstract size] eq ""} { fail "no SIZE read from $path" }
  return $abstract
}

# Routing layers that hold any shape of the level: wires, supply wires, pins
# and the placed cells' own pins and obstructions
proc occupied_layers {} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  set masters {}
  foreach inst [$::block getInsts] { dict set masters [$inst getMaster] 1 }
  foreach master [dict keys $masters] {
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
        }
      }
    }
  }
  set routing {}
  foreach name [dict keys $layers] {
    if {[[[ord::get_db_tech] findLayer $name] getType] eq "ROUTING"} { lappend routing $name }
  }
  return [lsort $routing]
}

proc compare_abstract {path} {
  global width height block die
  puts "comparing $path with the routed $::flow_level"
  set abstract [read_abstract $path]

  # Size
  lassign [dict get $abstract size] lef_width lef_height
  if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
    mismatch "size: view $lef_width x $lef_height um, routed $width x $height um"
  }

  # Pins of the routed level, in coordinates from the die's lower left corner
  set routed {}
  foreach bterm [$block getBTerms] {
    set rects {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] \
          [microns [expr {[$box xMin] - [$die xMin]}]] [microns [expr {[$box yMin] - [$die yMin]}]] \
          [microns [expr {[$box xMax] - [$die xMin]}]] [microns [expr {[$box yMax] - [$die yMin]}]]]
      }
    }
    dict set routed [$bterm getName] [dict create direction [$bterm getIoType] use [$bterm getSigType] rects $rects]
  }

  # Names and count
  set view_pins [dict get $abstract pins]
  puts "pins: view [dict size $view_pins], routed [dict size $routed]"
  if {[dict size $view_pins] != [dict size $routed]} {
    mismatch "pin count: view [dict size $view_pins], routed [dict size $routed]"
  }
  foreach pin [lsort [dict keys $routed]] {
    if {![dict exists $view_pins $pin]} { mismatch "pin $pin: missing from the view" }
  }
  foreach pin [lsort [dict keys $view_pins]] {
    if {![dict exists $routed $pin]} { mismatch "pin $pin: in the view but not in the routed level" }
  }

  # Direction, layers, shapes and side of each pin
  set sides {}
  foreach pin [lsort [dict keys $routed]] {
    if {![dict exists $view_pins $pin]} continue
    set mine [dict get $routed $pin]
    set theirs [dict get $view_pins $pin]
    if {[dict get $theirs direction] ne [dict get $mine direction]} {
      mismatch "pin $pin: direction [dict get $theirs direction] in the view, [dict get $mine direction] routed"
    }
    set view_layers [lsort -unique [lmap rect [dict get $theirs rects] {lindex $rect 0}]]
    set routed_layers [lsort -unique [lmap rect [dict get $mine rects] {lindex $rect 0}]]
    if {$view_layers ne $routed_layers} {
      mismatch "pin $pin: layers $view_layers in the view, $routed_layers routed"
    }
    if {![same_rects [dict get $theirs rects] [dict get $mine rects]]} {
      mismatch "pin $pin: shapes differ, [llength [dict get $theirs rects]] in the view and [llength [dict get $mine rects]] routed"
    }
    if {[dict get $mine use] in {POWER GROUND}} continue
    set view_sides [lsort -unique [lmap rect [dict get $theirs rects] {side_of [lrange $rect 1 4] $width $height}]]
    set routed_sides [lsort -unique [lmap rect [dict get $mine rects] {side_of [lrange $rect 1 4] $width $height}]]
    if {$view_sides ne $routed_sides} {
      mismatch "pin $pin: on the $view_sides side in the view, the $routed_sides side routed"
    }
    foreach side $routed_sides { dict incr sides $side }
  }
  puts "signal pins by side: $sides"

  # Obstructions on every routing layer that the level occupies
  set view_layers [lsort [dict keys [dict get $abstract obstructions]]]
  set routed_layers [occupied_layers]
  puts "obstruction layers: view $view_layers, occupied $routed_layers"
  if {$view_layers ne $routed_layers} {
    mismatch "obstruction layers: view $view_layers, routed level occupies $routed_layers"
  }
}

if {$corner eq "slow" && !$mode_given} {
  compare_abstract $handoff/$flow_level.lef
}

# Timing view ------------------------------------------------------------------

# Read the timing view: its tables' templates and, by pin, each timing group
# with its tables
proc read_view {path} {
  set text [read_text $path]
  set view [dict create templates {} pins {}]
  set stack {}
  set attribute ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$attribute ne ""} {
      append values $line
      if {[string match "*);" $line]} {
        view_attribute $attribute $values
        set attribute ""
      }
      continue
    }
    if {$line eq "" || [string match "/\**" $line]} continue
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
      lappend stack [list $group [string trim $argument {" }]]
      switch -- $group {
        lu_table_template { set template [lindex $stack end 1]; dict set view templates $template {} }
        pin {
          set pin [lindex $stack end 1]
          dict set view pins $pin [dict create direction "" clock 0 rise_capacitance 0.0 fall_capacitance 0.0 arcs {}]
        }
        timing { set arc [dict create related "" type "" early 0 when "" tables {} templates {}] }
        rise_constraint - fall_constraint - cell_rise - cell_fall { dict set arc templates $group [lindex $stack end 1] }
      }
    } elseif {$line eq "\}"} {
      set closed [lindex $stack end 0]
      set stack [lrange $stack 0 end-1]
      if {$closed eq "timing"} {
        set arcs [dict get $view pins $pin arcs]
        lappend arcs $arc
        dict set view pins $pin arcs $arcs
      }
    } elseif {[regexp {^(\w+)\s*:\s*(.*);$} $line -> key value]} {
      set value [string trim $value {" }]
      switch -- [lindex $stack end 0]/$key {
        lu_table_template/variable_1 - lu_table_template/variable_2 { dict set view templates $template $key $value }
        pin/direction { dict set view pins $pin direction $value }
        pin/clock { dict set view pins $pin clock [expr {$value eq "true"}] }
        pin/rise_capacitance - pin/fall_capacitance { dict set view pins $pin $key $value }
        timing/related_pin { dict set arc related $value }
        timing/timing_type { dict set arc type $value }
        timing/sdf_cond { dict set arc early 1 }
        timing/when { dict set arc when $value }
      }
    } elseif {[regexp {^(\w+)\s*\((.*)$} $line -> attribute values]} {
      if {[string match "*);" $line]} {
        view_attribute $attribute $values
        set attribute ""
      }
    } else {
      fail "unread line in $path: $line"
    }
  }
  if {[llength $stack]} { fail "$path ends inside a group" }
  if {![dict size [dict get $view pins]]} { fail "no pins read from $path" }

  # Keep the arcs of this mode: those without a condition and those whose
  # condition the mode's test_mode meets
  set dropped 0
  dict for {pin data} [dict get $view pins] {
    set kept {}
    foreach arc [dict get $data arcs] {
      set when [dict get $arc when]
      if {$when eq "" || $when eq $::mode_condition} {
        lappend kept $arc
      } elseif {$when in {test_mode !test_mode}} {
        incr dropped
      } else {
        fail "$path: pin $pin has an arc under the condition $when, which the comparison does not read"
      }
    }
    dict set view pins $pin arcs $kept
  }
  puts "arcs of the other mode left out: $dropped"

  # Each output arc comes as a pair of groups, of which the one with an
  # sdf_cond holds the early times
  dict for {pin data} [dict get $view pins] {
    set pairs {}
    foreach arc [dict get $data arcs] {
      if {[dict get $arc type] ni {rising_edge falling_edge}} continue
      dict lappend pairs [dict get $arc related]/[dict get $arc type] [dict get $arc early]
    }
    dict for {key marks} $pairs {
      if {[lsort $marks] ne {0 1}} { fail "$path: pin $pin has no early and late group for $key" }
    }
  }
  return $view
}

# Index and value lists, in the group that is open
proc view_attribute {attribute values} {
  upvar 1 stack stack view view arc arc template template
  set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row {"}] ,}]
  set group [lindex $stack end 0]
  if {$group eq "lu_table_template" && $attribute in {index_1 index_2}} {
    dict set view templates $template $attribute [lindex $rows 0]
  } elseif {$group in {rise_constraint fall_constraint cell_rise cell_fall} && $attribute eq "values"} {
    dict set arc tables $group $rows
  } elseif {$group in {rise_constraint fall_constraint cell_rise cell_fall}} {
    fail "table $group holds its own $attribute, which the comparison does not read"
  }
}

# Value of a table at zero slew on its transition axes and at load on its
# capacitance axis, interpolated linearly between index points
proc look_up {view arc kind load} {
  set rows [dict get $arc tables $kind]
  set used [dict get $arc templates $kind]
  if {$used eq "scalar"} { return [lindex $rows 0 0] }
  set template [dict get $view templates $used]
  set positions {}
  foreach axis {1 2} {
    if {![dict exists $template variable_$axis]} continue
    set variable [dict get $template variable_$axis]
    set index [dict get $template index_$axis]
    if {$variable eq "total_output_net_capacitance"} {
      lappend positions [interpolation_point $index $load]
    } else {
      if {[lindex $index 0] != 0} { fail "template $used does not start at zero $variable" }
      lappend positions {0 0.0}
    }
  }

  # A table of one axis is a single row
  if {[llength $positions] == 1} { set positions [list {0 0.0} [lindex $positions 0]] }
  lassign $positions row column
  lassign $row row_at row_share
  lassign $column column_at column_share
  set value 0.0
  foreach {r rw} [list $row_at [expr {1 - $row_share}] [expr {$row_at + 1}] $row_share] {
    foreach {c cw} [list $column_at [expr {1 - $column_share}] [expr {$column_at + 1}] $column_share] {
      if {$rw == 0 || $cw == 0} continue
      set value [expr {$value + $rw * $cw * [lindex $rows $r $c]}]
    }
  }
  return $value
}

proc interpolation_point {index value} {
  if {[llength $index] < 2} { return {0 0.0} }
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $value > [lindex $index [expr {$at + 1}]]} {incr at} {}
  set low [lindex $index $at]
  set high [lindex $index [expr {$at + 1}]]
  return [list $at [expr {($value - $low) / ($high - $low)}]]
}

# Terms of the one path of a full_clock_expanded report: what ends it, the
# clock ports and edge times of both clocks, the port's and the endpoint's
# arrival, the clock's arrival at the capturing pin and the library check
proc path_terms {report port} {
  set terms [dict create kind "" launch_port "" capture_port "" port_time "" arrival "" clock_time "" check ""]
  set section launch
  set want_clock_port 0
  set settled 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> delay time clock edge]} {
      dict set terms ${section}_edge $time
      dict set terms ${section}_clock $clock
      dict set terms ${section}_sense $edge
      set want_clock_port 1
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v] (\S+) \((in|out)\)$} $line -> delay time pin direction]} {
      if {$pin eq $port && $section eq "launch"} {
        dict set terms port_time $time
      } elseif {$want_clock_port} {
        dict set terms ${section}_port $pin
        set want_clock_port 0
      }
      if {$section eq "capture" && !$settled} { dict set terms clock_time $time }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
      if {$section eq "launch"} {
        dict set terms arrival $time
        set section capture
      }
    } elseif {$section eq "capture" && [regexp {clock uncertainty$} $line]} {
      set settled 1
    } elseif {$section eq "capture" && !$settled && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v] \S+ \(\S+\)$} $line -> delay time]} {
      dict set terms clock_time $time
    } elseif {$section eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold|recovery|removal) time$} $line -> delay time check]} {
      if {[dict get $terms kind] ne "path_delay"} { dict set terms kind check }
      dict set terms check $check
      dict set terms check_delay $delay
    } elseif {$section eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(max_delay|min_delay)$} $line]} {
      dict set terms kind path_delay
    } elseif {$section eq "capture" && [regexp {output external delay$} $line]} {
      if {[dict get $terms kind] eq ""} { dict set terms kind output }
    }
  }
  if {[dict get $terms kind] eq "" || [dict get $terms arrival] eq ""} {
    puts $report
    fail "unread timing report for $port"
  }
  return $terms
}

# The worst path of each path group from or to a port, at one edge
proc worst_paths {port direction delay edge} {
  set side [expr {$direction eq "input" ? "from" : "to"}]
  with_output_to_variable text \
    [list report_checks -${edge}_$side [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 6 -no_line_splits]
  if {[string match "*No paths found*" $text]} { return {} }
  set starts [lmap match [regexp -all -indices -inline -line {^Startpoint: } $text] {lindex $match 0}]
  if {![llength $starts]} { fail "unread timing report for $port: $text" }
  lappend starts [string length $text]
  set paths {}
  foreach from [lrange $starts 0 end-1] to [lrange $starts 1 end] {
    lappend paths [path_terms [string range $text $from [expr {$to - 1}]] $port]
  }
  return $paths
}

# The mode's constraints without set_driving_cell, with scan_en free in
# functional mode, on propagated clocks and the level's parasitics of this
# corner, as for the views
set original [read_text $flow_root/constraints/${flow_level}_$mode.sdc]
set drivers [regsub -all -line {^set_driving_cell .*$} $original {} text]
if {!$drivers} { fail "no set_driving_cell line found to remove" }
file mkdir $handoff/work
set copy $handoff/work/${flow_level}_${mode}_compare.sdc
set file [open $copy w]
puts $file $text
close $file
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::flow_scan_free 1
}
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $flow_dir/parasitics/${flow_level}_$corner.spef

# Leave out reconvergence credit, which the view cannot hold because the
# registers that launch and capture at its ports lie outside it. Each port's
# worst path is then the one with its largest arc.
set sta_crpr_enabled 0

# The timer applies the cell derates of the constraints to the view's delay
# arcs, and none to its checks
set derate [dict create early 1.0 late 1.0]
foreach {- side factor} [regexp -all -line -inline {^set_timing_derate -(early|late) -cell_delay ([0-9.]+)} $text] {
  dict set derate $side $factor
}
puts "cell derates on the view's delay arcs: $derate"

puts "comparing $liberty with the routed $flow_level at the $corner corner in $mode mode"
set view [read_view $liberty]

# Clock ports as the view marks them, which must be the level's clock sources
set clock_ports {}
dict for {pin data} [dict get $view pins] {
  if {[dict get $data clock]} { lappend clock_ports $pin }
}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[llength [get_ports -quiet [get_full_name $source]]]} { lappend sources [get_full_name $source] }
  }
}
if {[lsort -unique $sources] ne [lsort $clock_ports]} {
  mismatch "clock pins: view [lsort $clock_ports], clock sources [lsort -unique $sources]"
}

# Each port's worst path at each edge, early and late, against the arc of the
# view that stands for it. An input's setup and hold come from its data delay
# to the capturing register, that register's clock arrival and the library
# check, as the view counts them. An output's arrival is counted from the
# launching edge at the clock port. The output tables are read at the
# constraints' own load on the port.
set compared 0
set extremes {}
set bounded {}
set untimed {}
set used {}
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction ni {input output} || $port in $clock_ports} continue
  if {![dict exists $view pins $port]} {
    mismatch "port $port: not in the view"
    continue
  }
  set arcs [dict get $view pins $port arcs]
  set load 0.0
  if {$direction eq "output"} {
    with_output_to_variable net [list report_net -digits 6 $port]
    set load ""
    foreach line [split $net \n] {
      if {[lrange $line 0 3] eq [list $port output port pin]} { set load [lindex $line 4] }
    }
    if {![string is double -strict $load]} { fail "no load read for $port" }
  }
  set pin_load [dict create rise [dict get $view pins $port rise_capacitance] fall [dict get $view pins $port fall_capacitance]]
  foreach delay {max min} {
    foreach edge {rise fall} {
      set routed {}
      foreach terms [worst_paths $port $direction $delay $edge] {
        set kind [dict get $terms kind]
        if {$kind eq "path_delay"} {
          lappend bounded $port
          continue
        }
        if {$direction eq "input"} {
          if {$kind ne "check"} { fail "$port: $delay path at $edge ends in $kind" }
          set related [dict get $terms capture_port]
          set check [dict get {setup setup hold hold recovery setup removal hold} [dict get $terms check]]
          set type ${check}_[expr {[dict get $terms capture_sense] eq "rise" ? "rising" : "falling"}]
          set data [expr {[dict get $terms arrival] - [dict get $terms port_time]}]
          set latency [expr {[dict get $terms clock_time] - [dict get $terms capture_edge]}]
          set library [dict get $terms check_delay]
          set value [expr {$delay eq "max" ? $data - $latency - $library : $latency - $data + $library}]
          set larger 1
        } else {
          if {$kind ne "output"} { fail "$port: $delay path at $edge ends in $kind" }
          set related [dict get $terms launch_port]
          set type [expr {[dict get $terms launch_sense] eq "rise" ? "rising_edge" : "falling_edge"}]
          set value [expr {[dict get $terms arrival] - [dict get $terms launch_edge]}]
          set larger [expr {$delay eq "max"}]
        }
        set key [list $related $type]
        if {![dict exists $routed $key]
            || ($larger && $value > [dict get $routed $key]) || (!$larger && $value < [dict get $routed $key])} {
          dict set routed $key $value
        }
      }
      if {![dict size $routed]} {
        lappend untimed "$port $delay $edge"
        continue
      }
      set table [expr {$direction eq "input" ? "${edge}_constraint" : "cell_$edge"}]
      set early [expr {$direction eq "output" && $delay eq "min"}]
      dict for {key expected} $routed {
        lassign $key related type
        set found ""
        foreach arc $arcs {
          if {[dict get $arc related] eq $related && [dict get $arc type] eq $type && [dict get $arc early] == $early
              && [dict exists $arc tables $table]} {
            set found $arc
          }
        }
        if {$found eq ""} {
          mismatch "port $port: no $type arc from $related with a $table table for the routed $delay path"
          continue
        }
        dict set used $port/$related/$type/$early 1
        set value [look_up $view $found $table [expr {$load + [dict get $pin_load $edge]}]]
        if {$direction eq "output"} {
          set value [expr {$value * [dict get $derate [expr {$early ? "early" : "late"}]]}]
        }
        incr compared
        set margin [expr {$early ? $expected - $value : $value - $expected}]
        puts [format "%-28s %-3s %-4s %-13s view %9.5f routed %9.5f pessimism %8.5f" $port $delay $edge $type $value $expected $margin]
        if {$margin < -$optimism || $margin > $pessimism} {
          mismatch [format "port %s: %s %s %s from %s, view %.5f ns, routed %.5f ns" $port $delay $edge $type $related $value $expected]
        }
        set worst [expr {[dict exists $extremes $type] ? [dict get $extremes $type] : {Inf -Inf}}]
        dict set extremes $type [list [expr {min([lindex $worst 0], $margin)}] [expr {max([lindex $worst 1], $margin)}]]
      }
    }
  }
}

# Pins of the view that the level does not have
dict for {pin data} [dict get $view pins] {
  if {![llength [get_ports -quiet $pin]]} { mismatch "pin $pin: in the view but not a port of the routed level" }
}

# Arcs of the view that no routed path stands for
set unmatched 0
dict for {pin data} [dict get $view pins] {
  if {$pin in $clock_ports} continue
  foreach arc [dict get $data arcs] {
    set key $pin/[dict get $arc related]/[dict get $arc type]/[dict get $arc early]
    if {[dict exists $used $key] || $pin in $bounded} continue
    mismatch "port $pin: [dict get $arc type] arc from [dict get $arc related] stands for no routed path"
    incr unmatched
  }
}

set bounded [lsort -unique $bounded]
puts "compared $compared arcs; [llength $bounded] ports bounded by set_max_delay alone, not compared: $bounded"
puts "[llength $untimed] port edges without a timed path: [lrange $untimed 0 20]"
dict for {type range} $extremes {
  puts [format "%s: view pessimistic by %.5f to %.5f ns" $type {*}$range]
}
if {$mismatches} {
  puts "FAIL $name $mismatches mismatches"
  exit 1
}
puts "PASS $name $compared arcs, none optimistic by more than $optimism ns or pessimistic by more than $pessimism ns"
