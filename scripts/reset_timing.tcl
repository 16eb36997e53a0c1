# Recovery and removal by reset pin class, flat across the hierarchy

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set grade $::env(CHECK_GRADE_LABEL)
set name reset_timing_${mode}_${corner}_$grade
set lanes {0 1 2 3}

# Reset of each synchronizer, by its instance
set synchronizers {
  u_clock_reset.u_dsp_reset_sync rst_dsp_n
  u_clock_reset.u_apb_reset_sync presetn
  u_refin.u_ref_reset_sync       rst_ref_n
  u_reset_sync                   rst_lane_n
}

# Reset that a lane pin carries, by the top port that reaches it in test mode
set lane_pin_of_port {rst_dsp_n rst_lane_n rst_ref_n rst_ref_n}

# Classes that each mode must have, by region. A check left out stands here
# with its reason, and a class without checks is held by a tie cell.
set expected [dict create]
foreach lane $lanes {
  set region "lane $lane"
  dict set expected func "rst_lane_n synchronizer, $region" {}
  dict set expected func "rst_lane_n synchronized, $region" {}
  dict set expected func "rst_ref_n synchronized, $region" {}
  dict set expected func "spare flops, $region" held
  dict set expected shift "rst_lane_n synchronizer, $region" {}
  dict set expected shift "rst_lane_n bypass, $region" {}
  dict set expected shift "rst_ref_n bypass, $region" {}
  dict set expected shift "spare flops, $region" held
}
foreach reset {rst_dsp_n presetn rst_ref_n} {
  dict set expected func "$reset synchronizer, top" {removal "set_false_path -hold from the port: the two stages settle the release"}
  dict set expected func "$reset synchronized, top" {}
  dict set expected shift "$reset synchronizer, top" {}
  dict set expected shift "$reset bypass, top" {}
}
dict set expected func "spare flops, top" held
dict set expected shift "spare flops, top" held

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

proc one_file {pattern} {
  set found [glob -nocomplain -- $pattern]
  if {[llength $found] == 0} { fail "missing $pattern" }
  if {[llength $found] > 1} { fail "[llength $found] files match $pattern" }
  return [lindex $found 0]
}

# Region of a pin: a lane or the top
proc region_of {pin} {
  if {[regexp {^u_lane([0-9])/} $pin -> lane]} { return "lane $lane" }
  return top
}

# Synchronizer that a register belongs to, or nothing
proc synchronizer_of {pin} {
  foreach {instance reset} $::synchronizers {
    if {[regexp "(^|/)[string map {. \\.} $instance]\\.stage\[12\]_q" $pin]} { return $reset }
  }
  return ""
}

# A free spare, held through its cluster's tie net
proc spare_pin {pin} {
  if {![regexp {^(.*/)?spare_(r\d+c\d+)_[^/]*/[^/]+$} $pin -> prefix tag]} { return 0 }
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {![llength $net]} { return 0 }
  return [regexp "^(.*/)?spare_${tag}_tie_\\d+\$" [get_full_name $net]]
}

# Start points of a pin's fan-in under the case analysis in force
proc sources {pin} {
  set found {}
  foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
    if {[get_property $start is_port]} {
      lappend found port:[get_full_name $start]
    } else {
      lappend found pin:[get_full_name $start]
    }
  }
  return [lsort -unique $found]
}

# Class of an asynchronous pin
proc class_of {pin_object} {
  set pin [get_full_name $pin_object]
  set region [region_of $pin]
  set value [sta::pin_sim_logic_value $pin_object]
  if {$value eq "0" || $value eq "1"} {
    if {[spare_pin $pin]} { return "spare flops, $region" }
    if {$value eq "1"} { return "tied inactive, $region" }
    return "held active, $region"
  }
  set reset [synchronizer_of $pin]
  if {$reset ne ""} { return "$reset synchronizer, $region" }

  # Sources, found once a net
  set net [get_nets -quiet -of_objects $pin_object]
  set key [expr {[llength $net] ? [get_full_name $net] : "pin:$pin"}]
  if {![dict exists $::net_sources $key]} {
    dict set ::net_sources $key [sources $pin_object]
  }
  set found [dict get $::net_sources $key]
  set ports [lsearch -all -inline $found port:*]
  set registers [lsearch -all -inline $found pin:*]
  if {[llength $found] && [llength $ports] == [llength $found]} {
    set names [lmap port $ports {string range $port 5 end}]
    if {[llength $names] == 1} {
      set port [lindex $names 0]
      if {$region ne "top" && [dict exists $::lane_pin_of_port $port]} {
        return "[dict get $::lane_pin_of_port $port] bypass, $region"
      }
      return "$port bypass, $region"
    }
  }
  if {[llength $found] && [llength $registers] == [llength $found]} {
    set resets [lsort -unique [lmap register $registers {synchronizer_of [string range $register 4 end]}]]
    if {[llength $resets] == 1 && [lindex $resets 0] ne ""} { return "[lindex $resets 0] synchronized, $region" }
  }
  return "other ([join $found {, }]), $region"
}

# Slack of a pin's checks of one kind, or nothing where none is timed
proc pin_slack {pin delay} {
  set slack [get_property $pin slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
  return $slack
}

# Start point of the worst path to a pin
proc start_of {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "-" }
  return [get_full_name [get_property [lindex $paths 0] startpoint]]
}

proc body {} {
  global mode corner grade lanes expected

  # Every input must be there before anything is read
  set lane_netlist [one_file $::env(CHECK_LANE_NETLIST)]
  set top_netlist [one_file $::env(CHECK_TOP_NETLIST)]
  set lane_spef [one_file $::env(CHECK_LANE_SPEF)]
  set top_spef [one_file $::env(CHECK_TOP_SPEF)]
  set sdcs [lmap sdc $::env(CHECK_SDC) {one_file $sdc}]

  # This corner's views alone, the top linked over four routed lanes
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
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path u_lane$lane $lane_spef
  }

  # Constraints of the mode on the built tree
  set ::clock_tree_built 1
  foreach sdc $sdcs {
    puts "reading $sdc"
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # Group every asynchronous register pin
  set ::net_sources [dict create]
  set pins [all_registers -async_pins]
  if {![llength $pins]} { fail "no asynchronous register pins" }
  puts "classing [llength $pins] asynchronous register pins in $mode"
  set classes [dict create]
  set done 0
  foreach pin $pins {
    dict lappend classes [class_of $pin] $pin
    incr done
    if {$done % 5000 == 0} { puts "  $done pins classed" }
  }

  # Worst recovery and removal of each class
  puts "timing $mode at the $corner corner, $grade grade"
  set out [open $::env(CHECK_OUT) w]
  puts $out [join {mode corner grade class pins recovery_timed recovery_ns recovery_endpoint recovery_start \
    removal_timed removal_ns removal_endpoint removal_start note} \t]
  set faults {}
  set negative 0
  foreach class [lsort [dict keys $classes]] {
    set members [dict get $classes $class]
    set rule [expr {[dict exists $expected $mode $class] ? [dict get $expected $mode $class] : "unexpected"}]
    set row [list $mode $corner $grade $class [llength $members]]
    set notes {}
    foreach delay {max min} check {recovery removal} {
      set worst ""
      set endpoint "-"
      set timed 0
      foreach pin $members {
        set slack [pin_slack $pin $delay]
        if {$slack eq ""} continue
        incr timed
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint $pin
        }
      }
      set start "-"
      if {$worst ne ""} {
        set start [start_of $endpoint $delay]
        set endpoint [get_full_name $endpoint]
        if {$worst < 0} {
          lappend faults "$class: $check slack [format %.3f $worst] ns at $endpoint from $start"
          incr negative
        }
      }
      set shown "-"
      if {$worst ne ""} { set shown [format %.3f $worst] }
      lappend row $timed $shown $endpoint $start

      # Each pin of a timed class must carry the check
      if {$rule eq "held"} {
        if {$timed} { lappend faults "$class: $timed pins timed for $check, though held by a tie cell" }
      } elseif {[lindex $rule 0] eq $check} {
        lappend notes "$check not checked, [lindex $rule 1]"
        if {$timed} { lappend faults "$class: $check timed on $timed pins, which its exception should cut" }
      } elseif {$rule ne "unexpected" && $timed < [llength $members]} {
        lappend faults "$class: [expr {[llength $members] - $timed}] of [llength $members] pins without a $check check"
      }
    }
    if {$rule eq "held"} { lappend notes "held in reset by a tie cell, no release to check" }
    if {[string match "tied inactive*" $class]} { lappend notes "reset pin tied inactive, no release to check" }
    if {$rule eq "unexpected" && ![string match "tied inactive*" $class]} {
      lappend faults "$class: [llength $members] pins of a class that the $mode mode should not have"
    }
    if {[llength $notes]} {
      lappend row [join $notes {; }]
    } else {
      lappend row -
    }
    puts $out [join $row \t]
    puts [format "  %-44s %6d pins  recovery %8s  removal %8s" $class [llength $members] [lindex $row 6] [lindex $row 10]]
  }
  close $out

  # Every class of the mode must be there
  dict for {class rule} [dict get $expected $mode] {
    if {![dict exists $classes $class]} { lappend faults "$class: no endpoint" }
  }

  foreach fault $faults {
    puts "  fault: $fault"
  }
  if {[llength $faults]} {
    fail "[llength $faults] faults, $negative negative slacks, table in $::env(CHECK_OUT)"
  }
  puts "PASS $::name [dict size $classes] classes, [llength $pins] pins, table in $::env(CHECK_OUT)"
}

if {[catch body message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0
