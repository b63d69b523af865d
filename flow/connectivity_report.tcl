set block [ord::get_db_block]

# SUPPLIES AND ROUTES
# A supply pin without a net and a signal net with pins on two instances or ports but no wire are both faults
set unconnected 0
set unrouted 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set handle [open $build/connectivity.txt w]
puts $handle "unconnected supply pins $unconnected"
puts $handle "unrouted nets $unrouted"
close $handle

# CONSTRAINTS
foreach mode $::env(MODES) {
  set_mode $mode
  check_setup -verbose > $build/check_setup_$mode.rpt
}
set_mode [lindex $::env(MODES) 0]
