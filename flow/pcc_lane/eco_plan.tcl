# pcc_lane ECO read-first report

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_root/flow/scan.tcl
source $flow_root/flow/$flow_level/setup.tcl

set start $::env(ECO_START)
read_db $start
define_corners slow fast
foreach corner {slow fast} {
  read_libraries $corner $corner
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "read first: $start"

proc um {dbu} { return [format %.1f [expr {double($dbu) / $::units}]] }

# Clusters by their middle, with their spares
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(r\d+c\d+)_} [$inst getName] -> tag]} continue
  if {[[$inst getMaster] getName] eq $spare_tie} continue
  dict lappend clusters $tag $inst
}
if {![dict size $clusters]} { flow_fail "read first: no spare in $start" }
set middles [dict create]
dict for {tag members} $clusters {
  set xs 0
  set ys 0
  set free 0
  foreach inst $members {
    lassign [instance_location $inst] x y
    incr xs $x
    incr ys $y
    incr free [free_spare [$inst getName]]
  }
  set middle [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
  dict set middles $tag $middle
  puts "cluster $tag at ([um [lindex $middle 0]], [um [lindex $middle 1]]) um: $free of [llength $members] spares free"
}

# The nearest clusters to each named instance, spare by spare
set near [expr {[info exists ::env(ECO_NEAR)] ? $::env(ECO_NEAR) : ""}]
foreach name $near {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { flow_fail "read first: no instance $name" }
  lassign [instance_location $inst] x y
  set ranked [lsort -real -index 1 [lmap {tag middle} $middles {
    list $tag [expr {abs([lindex $middle 0] - $x) + abs([lindex $middle 1] - $y)}]
  }]]
  puts "near $name at ([um $x], [um $y]) um"
  foreach entry [lrange $ranked 0 2] {
    lassign $entry tag distance
    set states [dict create free {} used {}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $tag]] {
      set short [regsub {^spare_r\d+c\d+_} [$inst getName] {}]
      dict lappend states [expr {[free_spare [$inst getName]] ? "free" : "used"}] $short
    }
    puts "  cluster $tag, [um $distance] um away"
    foreach state {free used} {
      set names [dict get $states $state]
      puts "    $state: [expr {[llength $names] ? [join $names {, }] : {none}}]"
    }
  }
}

# Leaf nets below each named clock net, with their loads against the kit's
# fanout limit of 8
set fanout_limit 8
set clock_nets [expr {[info exists ::env(ECO_CLOCK_NETS)] ? $::env(ECO_CLOCK_NETS) : ""}]
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { flow_fail "read first: no net $name" }
  puts "clock net $name"
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
      if {[$inst findITerm CLK] eq "NULL" && [llength $output] == 1 && ![[$inst getMaster] isBlock]} {
        lappend buffers [[lindex $output 0] getNet]
      } else {
        incr sinks
      }
    }
    set room [expr {$fanout_limit - $sinks - [llength $buffers]}]
    puts "  [$net getName]: $sinks sinks and [llength $buffers] buffers, room for $room"
    lappend queue {*}$buffers
  }
}

# Slack at each named pin, with the flow's extraction
set pins [expr {[info exists ::env(ECO_PINS)] ? $::env(ECO_PINS) : ""}]
if {[llength $pins]} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)
}
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { flow_fail "read first: no pin $name" }
  puts [format "slack at %s: setup %.3f ns, hold %.3f ns" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
