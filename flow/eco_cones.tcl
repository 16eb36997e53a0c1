# Fan-in cones of the ECO's registers in the resynthesized netlist

set netlist $::env(ECO_NETLIST)
set out $::env(ECO_CONES)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] tridymite_pcc eco_setup.tcl]
set patterns $eco_registers

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Load the netlist on the kit's and the lanes' views
foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_SRAM_LEF) $::env(FLOW_LANE_VIEWS)/pcc_lane.lef] {
  read_lef $lef
}
foreach lib [concat $::env(FLOW_LIB_slow) $::env(FLOW_LANE_VIEWS)/pcc_lane_slow.lib] {
  read_liberty $lib
}
read_verilog $netlist
link_design tridymite_pcc
set block [ord::get_db_block]

# Registers, latches, clock gates and macros end a cone
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]
}

# Name of a net, or of the port that it is, as the database keeps it
proc net_name {net} { return [$net getName] }

set targets {}
# Patterns match names as the timer prints them, without the database's escapes
foreach pattern $patterns {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map [list "\\" ""] [$inst getName]]]} {
      lappend targets $inst
      incr found
    }
  }
  if {!$found} { fail "no register of the netlist matches $pattern" }
}
puts "[llength $targets] registers: [join [lmap inst $targets {$inst getName}] {, }]"

# Walk back from each register's data pins through the logic to the first
# register, macro or port
set cells [dict create]
set boundary [dict create]
set queue {}
set registers {}
foreach inst $targets {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend pins [$mterm getName] [net_name $net]
    if {[$iterm isInputSignal] && [$mterm getName] ni {CLK RESET_B}} {
      lappend queue $net
    }
  }
  lappend registers [list [$inst getName] [[$inst getMaster] getName] $pins]
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [net_name $net]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    set ports [$net getBTerms]
    if {![llength $ports]} { fail "net $name has no driver" }
    dict set boundary $name [list port [[lindex $ports 0] getName] ""]
    continue
  }
  set inst [$driver getInst]
  if {[is_boundary $inst]} {
    dict set boundary $name [list instance [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  if {[dict exists $cells [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} continue
    lappend pins [$mterm getName] [net_name $pin_net]
    if {[$iterm isInputSignal]} { lappend queue $pin_net }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# Write the cones for the ECO session
set file [open $out w]
puts $file "# Fan-in cones of [llength $targets] registers in $netlist, written by flow/eco_cones.tcl"
puts $file [list set eco_registers $registers]
puts $file [list set eco_cells $cells]
puts $file [list set eco_boundary $boundary]
close $file
puts "cones: [dict size $cells] cells, [dict size $boundary] boundary nets, written to $out"
dict for {name entry} $boundary {
  puts "  boundary $name: $entry"
}
