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
# PARASITICS
# A net whose wire misses one of its pins comes out of the extraction with no or partial parasitics. Unread
# memory outputs drive no net and are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set partial 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver] || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] \
      -filter "direction == input"]]} {
      incr unrouted
    }
  }
}
incr unrouted $partial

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
