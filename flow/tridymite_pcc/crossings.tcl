# Clock crossing nets and their repeaters

source [file join [file dirname [info script]] .. buffer_trees.tcl]

# Pins that carry no crossing data: resets, whose release each domain
# synchronizes, and scan inputs, which scan_en holds off in functional mode
set crossing_quiet_pins {RESET_B SET_B SCD SCE}
set crossing_buffer sg13g2_buf_8

proc crossing_escaped {text} {
  return [string map {\[ \\[ \] \\] * \\* ? \\?} $text]
}

proc crossing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [crossing_escaped $name]]
  if {[llength $pin] != 1} { error "no timing pin for $name" }
  return $pin
}

# Domain of each clock: a primary clock is its own, and a generated clock
# takes the domain of the clock that reaches the cell at its source
proc clock_domain_map {} {
  set domains [dict create]
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} { dict set domains [get_name $clock] [get_name $clock] }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set source [lindex [get_property $clock sources] 0]
    set masters {}
    foreach pin [get_pins -of_objects [get_property $source instance] -filter "direction == input"] {
      foreach other [get_property $pin clocks] {
        if {[dict exists $domains [get_name $other]]} { lappend masters [dict get $domains [get_name $other]] }
      }
    }
    if {[llength [lsort -unique $masters]] != 1} { error "cannot tell the domain of generated clock [get_name $clock]" }
    dict set domains [get_name $clock] [lindex $masters 0]
  }
  return $domains
}

# Registers and clock gates of the level, each with the domains of the clocks
# at its clock pins. Macros end the walk but take part in no crossing.
proc crossing_registers {} {
  set domains [clock_domain_map]
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell [get_cells -quiet [crossing_escaped [$inst getName]]]
    if {[llength $cell] != 1} continue
    if {![get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [crossing_pin $iterm]
      if {![get_property $pin is_clock]} continue
      foreach clock [get_property $pin clocks] {
        lappend found [dict get $domains [get_name $clock]]
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] > 1} { error "[$inst getName] is clocked from several domains: $found" }
    dict set registers $inst $found
  }
  return $registers
}

# Domains that reach each net, walking from the registers' outputs forward
# (direction output) or from their data inputs backward (direction input)
# through the combinational cells
proc domain_reach {registers direction} {
  set reach [dict create]
  set pending {}
  set onward [expr {$direction eq "output" ? "input" : "output"}]
  dict for {inst domains} $registers {
    if {![llength $domains]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      if {$direction eq "input" && [[$iterm getMTerm] getName] in $::crossing_quiet_pins} continue
      if {[get_property [crossing_pin $iterm] is_clock]} continue
      dict lappend reach $net {*}$domains
      lappend pending $net
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set domains [lsort -unique [dict get $reach $net]]
    foreach iterm [$net getITerms] {
      if {$onward eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $registers $inst]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL"} continue
        if {$direction eq "output" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        set known [expr {[dict exists $reach $next] ? [lsort -unique [dict get $reach $next]] : {}}]
        set merged [lsort -unique [concat $known $domains]]
        if {$merged ne $known} {
          dict set reach $next $merged
          lappend pending $next
        }
      }
    }
  }
  return $reach
}

# Nets that a register of one domain launches onto and a register of another
# domain captures from, each as {net launching capturing}
proc crossing_nets {} {
  set registers [crossing_registers]
  set launched [domain_reach $registers output]
  set captured [domain_reach $registers input]
  set found {}
  dict for {net from} $launched {
    if {![dict exists $captured $net]} continue
    foreach a [lsort -unique $from] {
      foreach b [lsort -unique [dict get $captured $net]] {
        if {$a ne $b} {
          lappend found [list $net $a $b]
          break
        }
      }
    }
  }
  return [lsort -unique -index 0 $found]
}

# Worst slew at any pin of a net, and that pin
proc net_slew {net} {
  set worst 0.0
  set where ""
  foreach iterm [$net getITerms] {
    set pin [crossing_pin $iterm]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]: '$slew'" }
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

# A buffer beside the driver of each crossing net whose estimated slew breaks
# the limit less the repair margin, and repeaters from it to each load farther
# than tree_repeater_span. The new cells are kept from later repair, which
# would size them down on paths with slack to spare.
proc repeat_level_nets {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set target [expr {$::crossing_slew_limit * (1 - $::design_margin / 100.0)}]
  set nets [crossing_nets]

  # Number the new cells on from those of an earlier stage
  set serial 0
  foreach inst [$block getInsts] {
    if {[regexp {^crossing_(?:buffer|repeat)(\d+)_} [$inst getName] -> number]} {
      set serial [expr {max($serial, $number + 1)}]
    }
  }

  # Find each net again by name, since a buffer inserted for one net can
  # replace the object of another, and skip a net that a repeater of this
  # stage now drives
  set named {}
  foreach entry $nets {
    lassign $entry net from to
    lappend named [list [$net getName] $from $to]
  }

  set repeated 0
  set added 0
  foreach entry $named {
    lassign $entry net_name from to
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} continue
    lassign [net_slew $net] slew where
    if {$slew <= $target || [$net isDoNotTouch]} continue

    # Buffer at the driver, which then drives the buffer alone
    set index [expr {$serial + $repeated}]
    lassign [pin_point $driver] x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set name [get_full_name [get_nets -of_objects [crossing_pin $driver]]]
    set buffer [insert_buffer -buffer_cell $::crossing_buffer -net $name -location $location \
      -buffer_name crossing_buffer${index}_ -net_name crossing_net${index}_]
    set kept [list [$block findInst [get_full_name $buffer]]]

    # Repeaters from the buffer along the route to each far load
    foreach {repeater branch} [add_repeaters $net crossing_repeat$index] {
      lappend kept $repeater
    }
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    puts [format "crossing net %s (%s to %s): %.3f ns estimated at %s, %d cells added" \
      [$net getName] $from $to $slew $where [llength $kept]]
    incr repeated
    incr added [llength $kept]
  }
  puts "crossing nets: [llength $nets], $repeated repeated with $added cells, target [format %.3f $target] ns"
}
