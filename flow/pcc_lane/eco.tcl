# pcc_lane metal-only ECO
#
# Release 1.4.1's own ECO, the SAT bit with its recorded plan, is this file,
# eco_plan.tcl and eco_setup.tcl as of commit 44619e6.

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_root/flow/$flow_level/setup.tcl

set start $::env(ECO_START)
set start_dir [file dirname $start]
if {[file normalize $start_dir] eq [file normalize $flow_dir]} { flow_fail "ECO: the ECO must write a folder other than its start's" }
set edit_file $::env(ECO_EDITS)
read_db $start
define_corners slow fast
foreach corner {slow fast} {
  read_libraries $corner $corner
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
puts "ECO on $start with the edits of $edit_file"

# Spare record and used spares of the start, which this ECO carries on
foreach report {spares.tsv spares_used.tsv} {
  file delete $flow_dir/reports/$report
  if {[file exists $start_dir/reports/$report]} {
    file copy $start_dir/reports/$report $flow_dir/reports/$report
  }
}
if {![file exists $flow_dir/reports/spares.tsv]} { flow_fail "ECO: no spare record $start_dir/reports/spares.tsv" }
set earlier_map {}
if {[file exists $flow_dir/reports/spares_used.tsv]} {
  set file [open $flow_dir/reports/spares_used.tsv]
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend earlier_map [split $line \t]
  }
  close $file
}
puts "spares used by earlier ECOs: [llength $earlier_map]"

# Calls of the edit file -----------------------------------------------------

# The calls are collected first and checked as a whole against the start, so
# that a faulty edit file leaves nothing half done. Its queries therefore see
# the start as it was.

set edits {}
proc use_spare {name signal} { lappend ::edits [list use_spare $name $signal] }
proc new_net {label} { lappend ::edits [list new_net $label] }
proc rewire {inst pin net} { lappend ::edits [list rewire $inst $pin $net] }

proc net_of {inst pin} {
  set object [$::block findInst $inst]
  if {$object eq "NULL"} { flow_fail "ECO: net_of names no instance $inst" }
  set iterm [$object findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow_fail "ECO: $inst/$pin is on no net" }
  return [[$iterm getNet] getName]
}

proc port_driver {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { flow_fail "ECO: no port $port on a net" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  flow_fail "ECO: no cell drives $port"
}

proc used_spares {} {
  return [lmap entry $::earlier_map {lindex $entry 0}]
}

# Nearest free spare of a master to an instance, among those the edit file
# has not yet taken
proc nearest_free_spare {master inst} {
  set object [$::block findInst $inst]
  if {$object eq "NULL"} { flow_fail "ECO: nearest_free_spare names no instance $inst" }
  lassign [$object getLocation] x y
  set taken [lmap edit $::edits {expr {[lindex $edit 0] eq "use_spare" ? [lindex $edit 1] : [continue]}}]
  set best ""
  set best_distance Inf
  foreach spare [$::block getInsts] {
    set name [$spare getName]
    if {![string match spare_* $name] || [[$spare getMaster] getName] ne $master} continue
    if {$name in $taken || ![free_spare $name]} continue
    lassign [$spare getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow_fail "ECO: no free $master left" }
  return $best
}

source $edit_file
puts "edits read: [llength $edits]"

# Check the edits against the start ------------------------------------------

set faults {}
if {![llength $edits]} { lappend faults "the edit file makes no edit" }
set spares_taken [dict create]
set labels [dict create]
foreach edit $edits {
  switch [lindex $edit 0] {
    use_spare {
      lassign $edit - name signal
      set inst [$block findInst $name]
      if {![regexp {^spare_r\d+c\d+_} $name] || $inst eq "NULL"} {
        lappend faults "no spare $name in the start"
        continue
      }
      if {[dict exists $spares_taken $name]} { lappend faults "spare $name is taken twice" }
      if {[string trim $signal] eq "" || [string match "*\t*" $signal]} { lappend faults "spare $name names no RTL signal" }
      if {[[$inst getMaster] getName] eq $spare_tie} { lappend faults "$name is a tie cell, not a spare" }
      if {![free_spare $name]} {
        set pins {}
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          if {![string match spare_*_tie_* [[$iterm getNet] getName]]} {
            lappend pins "[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
          }
        }
        lappend faults "spare $name is not free: [join $pins {, }]"
      }
      dict set spares_taken $name $signal
    }
    new_net {
      set label [lindex $edit 1]
      if {![regexp {^\w+$} $label]} { lappend faults "new net label '$label' is not a plain word" }
      if {[dict exists $labels eco_$label] || [$block findNet eco_$label] ne "NULL"} { lappend faults "net eco_$label exists already" }
      dict set labels eco_$label 1
    }
    rewire {
      lassign $edit - name pin net
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "rewire names no instance $name"
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend faults "rewire names no signal pin $pin on $name"
      }
      if {[string match spare_* $name] && ![dict exists $spares_taken $name]} {
        lappend faults "rewire moves a pin of $name, which no use_spare ahead of it takes"
      }
      if {![dict exists $labels $net]} {
        set target [$block findNet $net]
        if {$target eq "NULL"} {
          lappend faults "rewire names no net $net"
        } elseif {[$target getSigType] in {POWER GROUND}} {
          lappend faults "rewire puts $name/$pin on the supply net $net"
        }
      }
    }
    default {
      lappend faults "unknown edit $edit"
    }
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "ECO fault: $fault"
  }
  flow_fail "ECO: [llength $faults] faults in $edit_file, nothing edited"
}
puts "edits checked: [dict size $spares_taken] free spares, [dict size $labels] new nets"

# Chains, traced through one-input cells -------------------------------------

proc chain_step {net} {
  set queue [list $net]
  set seen [dict create]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
        continue
      }
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} { lappend queue [[lindex $outputs 0] getNet] }
    }
  }
  if {[llength $found] != 1} { flow_fail "ECO: a chain net reaches [llength $found] scan inputs or outputs, not one" }
  return [lindex $found 0]
}

# Chains as the chain report has them: scan_in scan_out clock length first last
proc trace_chains {report} {
  set file [open $report]
  set lines [split [string trim [read $file]] \n]
  close $file
  set traced {}
  foreach line $lines {
    if {![regexp {^(\S+) (\S+) (\S+) \d+ \S+ \S+$} $line -> scan_in scan_out clock]} {
      flow_fail "ECO: cannot read '$line' in $report"
    }
    set net [[$::block findBTerm $scan_in] getNet]
    set flops {}
    while {1} {
      lassign [chain_step $net] kind object
      if {$kind eq "port"} break
      if {[llength $flops] > 100000} { flow_fail "ECO: chain $scan_in does not end" }
      lappend flops [$object getName]
      set net [[$object findITerm Q] getNet]
    }
    if {$object ne $scan_out} { flow_fail "ECO: chain $scan_in ends on $object, not $scan_out" }
    lappend traced "$scan_in $scan_out $clock [llength $flops] [lindex $flops 0] [lindex $flops end]"
  }
  return $traced
}

# The trace must give the start's own chain report
set chain_report $start_dir/reports/scan_chains.txt
if {![file exists $chain_report]} { flow_fail "ECO: no chain report $chain_report" }
set chains_before [trace_chains $chain_report]
set file [open $chain_report]
foreach line [split [string trim [read $file]] \n] traced $chains_before {
  if {$line ne $traced} { flow_fail "ECO: the start's chain traces as '$traced', its report says '$line'" }
}
close $file

# Timing of the start with the flow's extraction
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)
puts "start timing"
report_worst_slack -max
report_worst_slack -min

# Apply the edits ------------------------------------------------------------

# Routing state of the start, before any edit, with the route stage's layer
# adjustments
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

set cells_before [llength [$block getInsts]]
set touched [dict create]
set log [open $flow_dir/reports/eco_edits.tsv w]
puts $log "# instance\tpin\tnet before\tnet after; written by flow/pcc_lane/eco.tcl"

# Kept nets are opened for the edit alone
proc release_net {net command} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $command
  $net setDoNotTouch $kept
  dict set ::touched [$net getName] $net
}

foreach edit $edits {
  switch [lindex $edit 0] {
    use_spare {
      [$block findInst [lindex $edit 1]] setDoNotTouch 0
    }
    new_net {
      odb::dbNet_create $block eco_[lindex $edit 1]
    }
    rewire {
      lassign $edit - name pin target
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        release_net $old { $iterm disconnect }
      }
      set net [$block findNet $target]
      release_net $net { $iterm connect $net }
      $inst setDoNotTouch $kept
      puts $log [join [list $name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] $target] \t]
    }
  }
}
close $log

# Used spares stay dont_touch, as free ones are
dict for {name signal} $spares_taken {
  [$block findInst $name] setDoNotTouch 1
}

# Nothing added or removed, and every spare taken is in use
if {[llength [$block getInsts]] != $cells_before} { flow_fail "ECO: the cell count changed" }
dict for {name signal} $spares_taken {
  if {[free_spare $name]} { flow_fail "ECO: spare $name is taken but the edits leave every input tied" }
}

# The map of used spares, the earlier ECOs' first
set file [open $flow_dir/reports/spares_used.tsv w]
puts $file "# spare\tRTL signal; written by flow/pcc_lane/eco.tcl"
foreach entry $earlier_map {
  puts $file [join $entry \t]
}
dict for {name signal} $spares_taken {
  puts $file "$name\t$signal"
}
close $file

# Route again only what was touched ------------------------------------------

foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Hold every other net while routing. Left free, the router tidied a via of
# an untouched reset net far from the edit, which would recut its masks.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "nets held while routing: [llength $held]"
detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} { flow_fail "ECO: detailed routing left $violations violations" }
set antennas [check_antennas -report_file $flow_dir/reports/6_eco_antennas.rpt]
puts "antenna violations: $antennas"
if {$antennas} { flow_fail "ECO: $antennas nets break the antenna rules" }
check_placement -verbose
check_supplies

set file [open $flow_dir/reports/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "nets touched: [dict size $touched]: [join [lsort [dict keys $touched]] {, }]"
puts "spares used: [dict size $spares_taken] by this ECO, [expr {[dict size $spares_taken] + [llength $earlier_map]}] in all"

# Chain report of the edited lane
set chains_after [trace_chains $chain_report]
set file [open $flow_dir/reports/scan_chains.txt w]
puts $file [join $chains_after \n]
close $file
foreach before $chains_before after $chains_after {
  if {$before ne $after} { puts "chain changed: $after, was $before" }
}

# Timing with the flow's extraction at both corners
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)
set timing $flow_dir/reports/6_eco_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts "ECO timing"
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 6_final 1
