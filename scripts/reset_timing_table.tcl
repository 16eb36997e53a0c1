# Table of recovery and removal by reset pin class
#
# tclsh scripts/reset_timing_table.tcl [-excerpt FILE TITLE] TABLE SESSION.tsv...

set columns {mode corner grade class pins recovery_timed recovery_ns recovery_endpoint recovery_start \
  removal_timed removal_ns removal_endpoint removal_start note}

proc fail {reason} {
  puts "FAIL reset_timing_table $reason"
  exit 1
}

set excerpt_path ""
if {[lindex $argv 0] eq "-excerpt"} {
  lassign $argv - excerpt_path excerpt_title
  set argv [lrange $argv 3 end]
}
set table_path [lindex $argv 0]
set sessions [lrange $argv 1 end]
if {![llength $sessions]} { fail "no session given" }

# Read every session's rows, each file whole
set rows {}
set negative {}
set missing {}
foreach path $sessions {
  if {![file exists $path] || [file size $path] == 0} {
    lappend missing $path
    continue
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne [join $columns \t]} { fail "$path does not begin with the table's header" }
  if {[llength $lines] < 2} { fail "$path holds no class" }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} { fail "unread line in $path: $line" }
    set row [dict create]
    foreach column $columns field $fields {
      dict set row $column $field
    }
    foreach check {recovery removal} {
      set slack [dict get $row ${check}_ns]
      if {$slack ne "-" && ![string is double -strict $slack]} { fail "unread slack in $path: $line" }
      if {$slack ne "-" && $slack < 0} { lappend negative "[dict get $row class] $check [dict get $row mode] [dict get $row corner]" }
    }
    lappend rows $row
  }
}

# One line a class, mode, corner and grade, the classes in order
set file [open $table_path.new w]
puts $file [format "%-36s %-5s %-6s %-5s %6s %10s  %-64s %10s  %-64s %s" \
  class mode corner grade pins recovery "recovery endpoint" removal "removal endpoint" note]
foreach row [lsort -command {apply {{a b} {
  foreach key {class mode corner grade} {
    set order [string compare [dict get $a $key] [dict get $b $key]]
    if {$order} { return $order }
  }
  return 0
}}} $rows] {
  foreach check {recovery removal} {
    set $check [dict get $row ${check}_ns]
    if {[set $check] ne "-"} { set $check [format %+.3f [set $check]] }
  }
  puts $file [format "%-36s %-5s %-6s %-5s %6d %10s  %-64s %10s  %-64s %s" \
    [dict get $row class] [dict get $row mode] [dict get $row corner] [dict get $row grade] [dict get $row pins] \
    $recovery [dict get $row recovery_endpoint] $removal [dict get $row removal_endpoint] [dict get $row note]]
}
close $file
file rename -force $table_path.new $table_path
puts "wrote $table_path: [llength $rows] rows from [expr {[llength $sessions] - [llength $missing]}] sessions"

# Worst of each check over the table
foreach check {recovery removal} {
  set worst ""
  foreach row $rows {
    set slack [dict get $row ${check}_ns]
    if {$slack eq "-"} continue
    if {$worst eq "" || $slack < [dict get $worst ${check}_ns]} { set worst $row }
  }
  if {$worst eq ""} { fail "no $check slack in any session" }
  puts [format "worst %s %+.3f ns, %s, %s mode, %s corner, %s grade, at %s" $check [dict get $worst ${check}_ns] \
    [dict get $worst class] [dict get $worst mode] [dict get $worst corner] [dict get $worst grade] [dict get $worst ${check}_endpoint]]
}

# Excerpt: the worst of each class and mode over corners and grades, and
# the classes without checks on one line
if {$excerpt_path ne ""} {
  set worst [dict create]
  set unchecked [dict create]
  foreach row $rows {
    set key [list [dict get $row mode] [dict get $row class]]
    if {[dict get $row recovery_ns] eq "-" && [dict get $row removal_ns] eq "-"} {
      dict set unchecked [dict get $row mode] [regsub {, .*$} [dict get $row class] {}] 1
      continue
    }
    foreach check {recovery removal} {
      set slack [dict get $row ${check}_ns]
      if {$slack eq "-"} {
        if {![dict exists $worst $key $check]} { dict set worst $key $check "not checked" }
        continue
      }
      set shown [format "%+.3f ns (%s corner, %s grade) at %s" $slack [dict get $row corner] [dict get $row grade] \
        [dict get $row ${check}_endpoint]]
      if {![dict exists $worst $key $check] || [dict get $worst $key $check] eq "not checked"
          || $slack < [dict get $worst $key ${check}_ns]} {
        dict set worst $key $check $shown
        dict set worst $key ${check}_ns $slack
      }
    }
    dict set worst $key pins [dict get $row pins]
  }
  set file [open $excerpt_path.new w]
  puts $file "# $excerpt_title ([file tail $table_path] and the sessions' tables); written by scripts/reset_timing_table.tcl"
  puts $file "# The worst of each class and mode over the slow and fast corners and both grades (shift runs once, grade any)"
  foreach key [lsort [dict keys $worst]] {
    lassign $key mode class
    puts $file [format "%-5s %-34s %5d pins  recovery %s  removal %s" $mode $class [dict get $worst $key pins] \
      [dict get $worst $key recovery] [dict get $worst $key removal]]
  }
  dict for {mode names} $unchecked {
    puts $file "$mode without checks, each reset pin held constant by a tie cell: [join [lsort [dict keys $names]] {, }]"
  }
  close $file
  file rename -force $excerpt_path.new $excerpt_path
  puts "wrote $excerpt_path"
}

if {[llength $missing]} { fail "[llength $missing] sessions wrote no table: $missing" }
if {[llength $negative]} { fail "[llength $negative] negative slacks: [lrange $negative 0 9]" }
puts "PASS reset_timing_table [llength $rows] rows, no negative slack"
