set design $::env(DESIGN)
set stage $::env(BUILD)/$::env(LAYOUT_STAGE)
set reports $::env(BUILD)/reports
file mkdir $reports

# DESIGN
set ::clock_tree_built 1
read_db $stage/$design.odb
source flow/scenes.tcl

# PARASITICS BY CORNER
# Each corner's scenes take the ECO's extraction for that corner, the one that sign-off times
foreach corner $::env(CORNERS) {
  foreach mode $::env(MODES) {
    read_spef -corner ${mode}_$corner $stage/${design}_$corner.spef
  }
}

# Late and midway arrival of a rising edge of the clock at a pin, in the scene given
proc rising_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $late [expr {($early + $late) / 2.0}]
}

proc is_memory {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# SINKS
# Every register and memory clock pin that a clock reaches, without clock gates and latches
set mode [lindex $::env(MODES) 0]
set_mode $mode
set sinks [dict create]
foreach {clock insertion_max} $::env(CLOCK_INSERTION_MAX) {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    # A two-port memory's other clock pin belongs to the other domain
    if {[is_memory $pin] && ![llength [rising_arrival $pin $clock ${mode}_[lindex $::env(CORNERS) 0]]]} {
      continue
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock report: $clock reaches no register"
  }
  dict set sinks $clock $pins
}

# INSERTION AND SKEW
# Insertion is the latest late arrival. Skew is the spread of the midway arrivals over all sinks, memories included.
set handle [open $reports/clock_trees.txt w]
set line [format "%-9s %-6s %6s %10s %9s %9s %9s %9s %9s  %s" clock corner sinks insertion "(limit)" skew "(limit)" \
  mean memories result]
puts $handle $line
puts $line
set failures 0
set slow [lindex $::env(CORNERS) 0]
foreach {clock insertion_max} $::env(CLOCK_INSERTION_MAX) {
  foreach corner $::env(CORNERS) {
    set latest -1e9
    set first 1e9
    set last -1e9
    set total 0.0
    set count 0
    set memory_first 1e9
    set memory_last -1e9
    foreach pin [dict get $sinks $clock] {
      set arrival [rising_arrival $pin $clock ${mode}_$corner]
      if {![llength $arrival]} {
        error "clock report: no arrival of $clock at [get_full_name $pin]"
      }
      lassign $arrival late middle
      set latest [expr {max($latest, $late)}]
      set first [expr {min($first, $middle)}]
      set last [expr {max($last, $middle)}]
      if {[is_memory $pin]} {
        set memory_first [expr {min($memory_first, $middle)}]
        set memory_last [expr {max($memory_last, $middle)}]
      } else {
        set total [expr {$total + $middle}]
        incr count
      }
    }
    set skew [expr {$last - $first}]
    set mean [expr {$total / $count}]
    set result pass
    if {$skew > $::env(CLOCK_SKEW_MAX) || ($corner eq $slow && $latest > $insertion_max)} {
      set result FAIL
      incr failures
    }
    set memories [expr {$memory_last < -1e8 ? "none" : [format "%.3f..%.3f" \
      [expr {$memory_first - $mean}] [expr {$memory_last - $mean}]]}]
    set line [format "%-9s %-6s %6d %10.3f %9s %9.3f %9s %9.3f %9s  %s" $clock $corner \
      [llength [dict get $sinks $clock]] $latest [expr {$corner eq $slow ? $insertion_max : "-"}] $skew \
      $::env(CLOCK_SKEW_MAX) $mean $memories $result]
    puts $handle $line
    puts $line
  }
}
puts $handle "\nTimes in ns from the clock port, $mode mode. Memories: earliest and latest memory clock pin against the\
mean register arrival. Insertion is judged at the $slow corner, skew at every corner."
close $handle
if {$failures} {
  error "clock report: $failures clock and corner pairs over their limits"
}
