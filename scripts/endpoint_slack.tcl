# Worst setup slack by register group

source [file join [file dirname [info script]] .. flow lib.tcl]

set stage $::env(CHECK_STAGE)
set report $::env(CHECK_REPORT)
set paths 20000

load_stage $stage
estimate_parasitics -placement

# Worst path to each endpoint
puts "timing $stage of $flow_level, worst path to each of up to $paths endpoints"
set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
puts "  [llength $ends] endpoints"

# Keep the worst endpoint of each register group
set worst [dict create]
foreach path $ends {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set group [regsub {\[\d+\]\$_\w+/\w+$} $end ""]
  regsub {/\w+$} $group "" group
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $end $start]
  }
}

# Write the groups, worst first
set file [open $report w]
puts $file [format "%-9s %-44s %s" "slack_ns" "group" "worst path"]
foreach group [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::worst $a] 0] < [lindex [dict get $::worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
  lassign [dict get $worst $group] slack end start
  puts $file [format "%-9.3f %-44s %s -> %s" $slack $group $start $end]
}
close $file
puts "wrote $report, [dict size $worst] groups"
