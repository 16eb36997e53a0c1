# Placement parasitics and netlist of one level

set level $::env(CHECK_LEVEL)
set name estimate_spef_$level

proc fail {reason} {
  puts "FAIL $::name $reason"
  exit 1
}

proc body {} {
  set database $::env(CHECK_DATABASE)
  set spef $::env(CHECK_SPEF)
  if {![file exists $database]} { fail "no placed database $database" }

  # Read the placed level with its timing views
  puts "reading $database"
  read_db $database
  foreach lib $::env(FLOW_LIB_slow) {
    read_liberty $lib
  }
  foreach lib $::env(CHECK_MACRO_LIBS) {
    read_liberty $lib
  }
  source $::env(FLOW_RC)

  # Estimate from the placement, and write the netlist that the nets belong to
  puts "estimating parasitics from placement"
  file mkdir [file dirname $spef]
  estimate_parasitics -placement -spef_file $spef
  write_verilog $::env(CHECK_NETLIST)
  foreach output [list $spef $::env(CHECK_NETLIST)] {
    if {![file exists $output] || [file size $output] == 0} { fail "nothing written to $output" }
  }
  puts "PASS $::name $spef and $::env(CHECK_NETLIST) written"
}

if {[catch body message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0
