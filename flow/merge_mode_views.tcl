# Timing view of both modes from the views of each mode
#
# tclsh flow/merge_mode_views.tcl LEVEL CORNER FUNC.lib SHIFT.lib OUT.lib
#
# Every arc of a data pin is kept from both views, under a when condition on
# test_mode, which the modes hold by case analysis. The timer disables an arc
# whose condition is false under the constants in force, and with test_mode
# free it keeps both, which is the pessimistic union. A clock pin keeps the
# functional view's groups without a condition, because the timer reads
# minimum_period and the clock tree latency of a pin without its condition.

lassign $argv level corner func_path shift_path out_path
set mode_pin test_mode
set clock_tolerance 0.001

proc fail {reason} {
  puts "FAIL merge_mode_views $::level $::corner $reason"
  exit 1
}

proc read_lines {path} {
  if {![file exists $path] || [file size $path] == 0} { fail "$path is missing or empty" }
  set file [open $path]
  set text [read $file]
  close $file
  return [split [string trimright $text \n] \n]
}

# Split a view into its head, its templates and its cell. The cell is a list
# of items, each a line of its own (bus groups, supply pins, braces) or a pin
# with its attribute lines and timing groups.
proc parse_view {path} {
  set lines [read_lines $path]
  set view [dict create head {} templates {} body {} pins {}]
  set at 0
  set count [llength $lines]
  while {$at < $count} {
    set line [lindex $lines $at]
    if {[regexp {^  cell \(} $line]} break
    if {[regexp {^  lu_table_template\((\w+)\) \{$} $line -> name]} {
      set block {}
      while {$at < $count} {
        set line [lindex $lines $at]
        lappend block $line
        incr at
        if {$line eq "  \}"} break
      }
      dict set view templates $name $block
      continue
    }
    dict lappend view head $line
    incr at
  }
  if {$at >= $count} { fail "no cell in $path" }

  while {$at < $count} {
    set line [lindex $lines $at]
    incr at
    if {![regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      if {[regexp {^\s+timing\(\)} $line]} { fail "$path: a timing group outside a pin" }
      dict lappend view body [list line $line]
      continue
    }
    set attributes {}
    set groups {}
    set closed 0
    while {$at < $count} {
      set line [lindex $lines $at]
      incr at
      if {$line eq "    \}"} {
        set closed 1
        break
      }
      if {$line eq "      timing() \{"} {
        set group [list $line]
        while {$at < $count} {
          set line [lindex $lines $at]
          lappend group $line
          incr at
          if {$line eq "      \}"} break
        }
        lappend groups $group
        continue
      }
      if {[regexp {^      \S+.*\{$} $line]} { fail "$path: pin $pin holds a group that the merge does not read: $line" }
      lappend attributes $line
    }
    if {!$closed} { fail "$path ends inside pin $pin" }
    dict set view pins $pin [dict create attributes $attributes groups $groups]
    dict lappend view body [list pin $pin]
  }
  if {![dict size [dict get $view pins]]} { fail "no pins read from $path" }
  return $view
}

# Type of a timing group
proc group_type {group} {
  foreach line $group {
    if {[regexp {^\s+timing_type : (\w+);$} $line -> type]} { return $type }
  }
  fail "a timing group has no timing_type: [lrange $group 0 3]"
}

# Numbers of a timing group's tables, in order
proc group_values {group} {
  set numbers {}
  foreach line $group {
    foreach {- value} [regexp -all -inline {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} [regsub -all {template_\w+} $line {}]] {
      lappend numbers $value
    }
  }
  return $numbers
}

# A group with its templates renamed and a condition after its type
proc conditioned {group condition prefix} {
  set result {}
  foreach line $group {
    if {$prefix ne ""} {
      regsub -all {\(template_(\w+)\)} $line "(${prefix}template_\\1)" line
    }
    lappend result $line
    if {[regexp {^(\s+)timing_type : \w+;$} $line -> indent]} {
      lappend result "${indent}when : \"$condition\";"
    }
  }
  return $result
}

set func [parse_view $func_path]
set shift [parse_view $shift_path]
puts "read [dict size [dict get $func pins]] pins from $func_path and [dict size [dict get $shift pins]] from $shift_path"

# Same pins, directions and clock marks in both views
set func_pins [lsort [dict keys [dict get $func pins]]]
set shift_pins [lsort [dict keys [dict get $shift pins]]]
if {$func_pins ne $shift_pins} { fail "the views have different pins" }
if {$mode_pin ni $func_pins} { fail "no $mode_pin pin in the views" }
foreach pin $func_pins {
  set mine [lsearch -all -inline -regexp [dict get $func pins $pin attributes] {direction|clock :}]
  set theirs [lsearch -all -inline -regexp [dict get $shift pins $pin attributes] {direction|clock :}]
  if {$mine ne $theirs} { fail "pin $pin: [join $mine] in the functional view, [join $theirs] in the shift view" }
}

# Clock pins: the shift view's groups must agree with the functional ones,
# but for the minimum period, which the union takes from functional mode
set clock_pins {}
foreach pin $func_pins {
  if {[lsearch [dict get $func pins $pin attributes] {*clock : true;}] < 0} continue
  lappend clock_pins $pin
  set mine [dict get $func pins $pin groups]
  set theirs [dict get $shift pins $pin groups]
  if {[llength $mine] != [llength $theirs]} { fail "clock pin $pin: [llength $mine] groups against [llength $theirs]" }
  foreach a $mine b $theirs {
    set type [group_type $a]
    if {$type ne [group_type $b]} { fail "clock pin $pin: groups in another order" }
    set values_a [group_values $a]
    set values_b [group_values $b]
    if {[llength $values_a] != [llength $values_b]} { fail "clock pin $pin: $type tables of different sizes" }
    set largest 0.0
    foreach u $values_a v $values_b {
      set largest [expr {max($largest, abs($u - $v))}]
    }
    if {$type eq "minimum_period"} {
      puts [format "clock pin %s: minimum period %s ns functional, %s ns shift; the union keeps the functional one" \
        $pin [lindex $values_a end] [lindex $values_b end]]
    } elseif {$largest > $clock_tolerance} {
      fail [format "clock pin %s: %s differs by %.5f ns between the modes" $pin $type $largest]
    }
  }
}
puts "clock pins, taken from the functional view: $clock_pins"

# Write the union
set output [dict get $func head]
set name_line [lsearch -regexp $output {^library \(}]
if {$name_line < 0} { fail "no library line in $func_path" }
lset output $name_line "library (${level}_modes_$corner) \{"
lappend output "  /* Arcs under when \"!$mode_pin\" are functional mode's and arcs under when \"$mode_pin\" scan shift's. */"
dict for {name block} [dict get $func templates] {
  lappend output {*}$block
}
dict for {name block} [dict get $shift templates] {
  set renamed [lreplace $block 0 0 "  lu_table_template(shift_$name) \{"]
  lappend output {*}$renamed
}
set counts [dict create func 0 shift 0 clock 0]
foreach item [dict get $func body] {
  lassign $item kind value
  if {$kind eq "line"} {
    lappend output $value
    continue
  }
  set pin $value
  lappend output "    pin(\"$pin\") \{"
  lappend output {*}[dict get $func pins $pin attributes]
  if {$pin in $clock_pins} {
    foreach group [dict get $func pins $pin groups] {
      lappend output {*}$group
      dict incr counts clock
    }
  } else {
    foreach group [dict get $func pins $pin groups] {
      lappend output {*}[conditioned $group "!$mode_pin" ""]
      dict incr counts func
    }
    foreach group [dict get $shift pins $pin groups] {
      lappend output {*}[conditioned $group $mode_pin shift_]
      dict incr counts shift
    }
  }
  lappend output "    \}"
}

file mkdir [file dirname $out_path]
set file [open $out_path.new w]
puts $file [join $output \n]
close $file
file rename -force $out_path.new $out_path
puts "PASS merge_mode_views $level $corner wrote $out_path: [dict get $counts func] functional arcs, [dict get $counts shift] shift arcs, [dict get $counts clock] clock pin groups"
